// Clock-gated stage register

module lookup_stage #(
  parameter WIDTH = 1,
  parameter INVERT = 0
) (
  input              clk,
  input              test_enable,
  input              enable,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  wire gated_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Store the complement in every second stage of a chain
  // The kit's scan flops have only an inverted output, so a chain whose stages
  // alternate in polarity needs no inverter between them.
  localparam [WIDTH-1:0] POLARITY = INVERT ? {WIDTH{1'b1}} : {WIDTH{1'b0}};

  reg [WIDTH-1:0] stored;

  always @(posedge gated_clk) begin
    stored <= d ^ POLARITY;
  end

  assign q = stored ^ POLARITY;

endmodule
