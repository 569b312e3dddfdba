// Core ready flag synchronizer

module table_ready_sync (
    input  clk,
    input  clear_n,
    input  data,
    output synced
);

    reg [1:0] stages;

    // clear at once when the core reset asserts
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], data};
        end
    end

    assign synced = stages[1];

endmodule
