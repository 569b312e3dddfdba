// Clock-gated stage register

module lookup_stage #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  test_enable,
  input                  enable,
  input      [WIDTH-1:0] d,
  output reg [WIDTH-1:0] q
);

  wire gated_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
