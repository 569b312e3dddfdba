// Priority select of the live match

module lookup_select #(
  parameter WAYS = 4
) (
  input                   clk,
  input                   rst_n,
  input                   scan_enable,
  input                   lookup_l5,
  input  [WAYS*4-1:0]     hit_l5,
  input  [WAYS*4-1:0]     previous_l5,
  input  [WAYS*4-1:0]     dead_l5,
  input  [WAYS*4-1:0]     free_l5,
  input  [5:0]            current_l5,
  input  [5:0]            previous_version_l5,
  output reg              hit_l6,
  output [5:0]            version_l6,
  output [5:0]            hint_l6
);

  localparam ENTRIES = WAYS * 4;

  // Find the first live match and whether it holds the previous version
  reg [ENTRIES-1:0] first_hit;
  reg               seen;
  integer i;

  always @(*) begin
    first_hit = {ENTRIES{1'b0}};
    seen = 1'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      first_hit[i] = hit_l5[i] & ~seen;
      seen = seen | hit_l5[i];
    end
  end

  wire any_hit  = |hit_l5;
  wire use_previous = any_hit & |(first_hit & previous_l5);
  wire [5:0] version = use_previous ? previous_version_l5 : current_l5;

  // Name a dead match, else a free entry; the index is {way, entry}
  wire [ENTRIES-1:0] hint_vector = (|dead_l5) ? dead_l5 : free_l5;
  reg  [4:0]         hint_index;
  integer j;

  always @(*) begin
    hint_index = 5'd0;
    for (j = ENTRIES - 1; j >= 0; j = j - 1) begin
      if (hint_vector[j]) begin
        hint_index = j[4:0];
      end
    end
  end

  wire [5:0] hint = {|hint_vector, hint_index};

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_l6 <= 1'b0;
    end else begin
      hit_l6 <= lookup_l5 & any_hit;
    end
  end

  lookup_stage #(.WIDTH(12)) result_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l5),
    .d           ({version, hint}),
    .q           ({version_l6, hint_l6})
  );

endmodule
