// Digest compare and live check

module lookup_compare #(
  parameter WAYS = 4
) (
  input                   clk,
  input                   scan_enable,
  input                   lookup_l4,
  input  [WAYS*108-1:0]   data_l4,
  input  [19:0]           digest_l4,
  input  [5:0]            current_l4,
  input  [5:0]            previous_l4,
  output [WAYS*4-1:0]     hit_l5,
  output [WAYS*4-1:0]     previous_l5,
  output [WAYS*4-1:0]     dead_l5,
  output [WAYS*4-1:0]     free_l5
);

  localparam ENTRIES = WAYS * 4;

  wire [ENTRIES-1:0] hit;
  wire [ENTRIES-1:0] previous;
  wire [ENTRIES-1:0] dead;
  wire [ENTRIES-1:0] free;

  // Judge every entry of every way
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : entry
      wire [26:0] stored = data_l4[27*i +: 27];
      wire match   = stored[26] & (stored[19:0] == digest_l4);
      wire is_current  = (stored[25:20] == current_l4);
      wire is_previous = (stored[25:20] == previous_l4);
      assign hit[i]      = match & (is_current | is_previous);
      assign previous[i] = ~is_current;
      assign dead[i]     = match & ~is_current & ~is_previous;
      assign free[i]     = ~stored[26];
    end
  endgenerate

  lookup_stage #(.WIDTH(4*ENTRIES)) vector_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l4),
    .d           ({hit, previous, dead, free}),
    .q           ({hit_l5, previous_l5, dead_l5, free_l5})
  );

endmodule
