// Round-robin candidate arbiter

module table_candidate_arbiter (
    input           clk,
    input           reset_n,

    input  [3:0]    full,
    input  [1279:0] records,
    input  [83:0]   words,
    input  [71:0]   bits,

    output [3:0]    grant,
    output          grant_valid,
    output [319:0]  grant_record,
    output [20:0]   grant_words,
    output [17:0]   grant_bits
);

    reg  [1:0]   last_pipe;
    reg  [7:0]   distance;
    reg  [3:0]   blocked;
    reg  [319:0] record_select;
    reg  [20:0]  words_select;
    reg  [17:0]  bits_select;

    wire [3:0]   grant_vector;
    wire [1:0]   granted_pipe;

    integer p;
    integer q;

    // rank each pipe by its distance after the last grant
    always @* begin
        distance[1:0] = 2'd3 - last_pipe;
        distance[3:2] = 2'd0 - last_pipe;
        distance[5:4] = 2'd1 - last_pipe;
        distance[7:6] = 2'd2 - last_pipe;
    end

    // block a pipe when a nearer one is full
    always @* begin
        blocked = 4'b0000;
        for (p = 0; p < 4; p = p + 1) begin
            for (q = 0; q < 4; q = q + 1) begin
                if (distance[2*q +: 2] < distance[2*p +: 2]) begin
                    blocked[p] = blocked[p] | full[q];
                end
            end
        end
    end

    assign grant_vector = full & ~blocked;

    // encode the one-hot winner
    assign granted_pipe = {grant_vector[3] | grant_vector[2], grant_vector[3] | grant_vector[1]};

    always @(posedge clk) begin
        if (!reset_n) begin
            last_pipe <= 2'd3;
        end else if (|full) begin
            last_pipe <= granted_pipe;
        end
    end

    // select the granted candidate
    always @* begin
        case (granted_pipe)
            2'd0: begin
                record_select = records[319:0];
                words_select = words[20:0];
                bits_select = bits[17:0];
            end
            2'd1: begin
                record_select = records[639:320];
                words_select = words[41:21];
                bits_select = bits[35:18];
            end
            2'd2: begin
                record_select = records[959:640];
                words_select = words[62:42];
                bits_select = bits[53:36];
            end
            default: begin
                record_select = records[1279:960];
                words_select = words[83:63];
                bits_select = bits[71:54];
            end
        endcase
    end

    assign grant = grant_vector;
    assign grant_valid = |full;
    assign grant_record = record_select;
    assign grant_words = words_select;
    assign grant_bits = bits_select;

endmodule
