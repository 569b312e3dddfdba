// Two-flop synchronizer

module bit_sync (
    input  clk,
    input  data,
    output synced
);

    reg [1:0] stages;

    always @(posedge clk) begin
        stages <= {stages[0], data};
    end

    assign synced = stages[1];

endmodule
