// Saturating event counter

module table_counter (
    input         clk,
    input         reset_n,
    input         clear,
    input  [2:0]  amount,
    output [31:0] value
);

    reg  [31:0] count;

    wire [32:0] sum;

    assign sum = {1'b0, count} + {30'd0, amount};

    // a write clears and drops the event of that cycle
    always @(posedge clk) begin
        if (!reset_n || clear) begin
            count <= 32'd0;
        end else if (sum[32]) begin
            count <= 32'hFFFF_FFFF;
        end else begin
            count <= sum[31:0];
        end
    end

    assign value = count;

endmodule
