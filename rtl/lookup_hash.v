// Key hash over two stages

module lookup_hash (
  input            clk,
  input            scan_enable,
  input            lookup_l0,
  input            lookup_l1,
  input  [295:148] key_l0,
  input  [295:148] key_copy_l0,
  input  [147:0]   key_l1,
  input  [147:0]   key_copy_l1,
  output [31:0]    c_l2,
  output [30:0]    d_l2
);

  localparam [31:0] POLY_C = 32'h04C11DB7;
  localparam [31:0] POLY_D = 32'h1EDC6F41;

  // Sum the upper key half
  wire [31:0] c_upper;
  wire [30:0] d_upper;

  crc_partial #(.POLY(POLY_C), .HIGH(295), .LOW(148), .BITS(32)) c_upper_tree (
    .key (key_l0),
    .sum (c_upper)
  );

  crc_partial #(.POLY(POLY_D), .HIGH(295), .LOW(148), .BITS(31)) d_upper_tree (
    .key (key_copy_l0),
    .sum (d_upper)
  );

  wire [31:0] c_upper_l1;
  wire [30:0] d_upper_l1;

  lookup_stage #(.WIDTH(63)) partial_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l0),
    .d           ({c_upper, d_upper}),
    .q           ({c_upper_l1, d_upper_l1})
  );

  // Add the lower key half
  wire [31:0] c_lower;
  wire [30:0] d_lower;

  crc_partial #(.POLY(POLY_C), .HIGH(147), .LOW(0), .BITS(32)) c_lower_tree (
    .key (key_l1),
    .sum (c_lower)
  );

  crc_partial #(.POLY(POLY_D), .HIGH(147), .LOW(0), .BITS(31)) d_lower_tree (
    .key (key_copy_l1),
    .sum (d_lower)
  );

  lookup_stage #(.WIDTH(63)) sum_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l1),
    .d           ({c_upper_l1 ^ c_lower, d_upper_l1 ^ d_lower}),
    .q           ({c_l2, d_l2})
  );

endmodule
