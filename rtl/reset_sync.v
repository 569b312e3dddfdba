// Reset synchronizer

module reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output synced_reset_n
);

    reg [1:0] stages;

    // assert at once, release after two edges
    // Synthesis would merge every copy with the same inputs into one, so the
    // flops are kept to let each copy sit beside the pins that it gates.
    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // bypass in scan shift
    assign synced_reset_n = test_mode ? reset_n : stages[1];

endmodule
