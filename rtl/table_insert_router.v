// Insert router with per-pipe credits

module table_insert_router (
    input         clk,
    input         reset_n,
    input         scan_enable,

    input         tables_cleared,
    input         insert_valid,
    input  [63:0] insert_data,
    output        insert_ready,

    output [3:0]  update_valid,
    output [63:0] update_data,
    input  [3:0]  update_credit
);

    reg         ready;
    reg         held_valid;
    reg  [63:0] held_data;
    reg  [3:0]  transport_valid;
    reg  [63:0] transport_data;
    reg  [3:0]  credit_return;
    reg  [11:0] credit;
    reg  [11:0] credit_next;
    reg  [3:0]  credit_left;
    reg  [3:0]  credit_left_next;

    wire        held_clk;
    wire        accept;
    wire [1:0]  held_pipe;
    wire [1:0]  pipe_next;
    wire        send;
    wire [3:0]  send_pipe;
    wire        held_valid_next;
    wire        ready_next;

    integer p;

    // input register at the pins, open whenever ready was given
    assign accept = insert_valid & ready;

    clock_gate held_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= insert_data;
    end

    // send the head insert against a credit of its pipe
    assign held_pipe = held_data[41:40];
    assign send = held_valid & credit_left[held_pipe];
    assign send_pipe = {4{send}} & (4'b0001 << held_pipe);
    assign held_valid_next = accept | (held_valid & ~send);
    assign pipe_next = accept ? insert_data[41:40] : held_pipe;

    // credits after this edge
    always @* begin
        for (p = 0; p < 4; p = p + 1) begin
            credit_next[3*p +: 3] = credit[3*p +: 3] - {2'b00, send_pipe[p]} + {2'b00, credit_return[p]};
            credit_left[p] = credit[3*p +: 3] != 3'd0;
            credit_left_next[p] = credit_next[3*p +: 3] != 3'd0;
        end
    end

    // ready next cycle when the register is empty then or its insert leaves then
    assign ready_next = tables_cleared & (~held_valid_next | credit_left_next[pipe_next]);

    always @(posedge clk) begin
        if (!reset_n) begin
            ready <= 1'b0;
            held_valid <= 1'b0;
            transport_valid <= 4'b0000;
            credit_return <= 4'b0000;
            credit <= {4{3'd4}};
        end else begin
            ready <= ready_next;
            held_valid <= held_valid_next;
            transport_valid <= send_pipe;
            credit_return <= update_credit;
            credit <= credit_next;
        end
    end

    // one transport register to every partition
    always @(posedge clk) begin
        transport_data <= held_data;
    end

    // the top gates this with the reset beside its pin
    assign insert_ready = ready;
    assign update_valid = transport_valid;
    assign update_data = transport_data;

endmodule
