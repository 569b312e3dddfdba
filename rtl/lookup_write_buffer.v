// Update write buffer

module lookup_write_buffer #(
  parameter WAYS = 4
) (
  input                     clk,
  input                     rst_n,
  input                     scan_enable,
  input                     clearing,
  input                     update_accept,
  input      [11:0]         head_bucket,
  input                     update_ram,
  input      [28:0]         entry_ram,
  input      [WAYS*108-1:0] read_words,
  input      [2*WAYS-1:0]   bank_busy,
  output reg [11:0]         owner_bucket,
  output     [WAYS-1:0]     owner_way,
  output     [107:0]        buffer_word,
  output reg                buffer_full,
  output                    drain,
  output     [2*WAYS-1:0]   write_bank,
  output                    flush_request,
  output                    flush_next
);

  // Hold the bucket of the updates in flight and of the buffered word
  always @(posedge clk) begin
    if (update_accept) begin
      owner_bucket <= head_bucket;
    end
  end

  wire [2*WAYS-1:0] owner_bank;

  genvar w;
  generate
    for (w = 0; w < WAYS; w = w + 1) begin : owner_decode
      assign owner_way[w] = (owner_bucket[11:9] == w);
      assign owner_bank[2*w] = owner_way[w] & ~owner_bucket[8];
      assign owner_bank[2*w+1] = owner_way[w] & owner_bucket[8];
    end
  endgenerate

  // Take the owner way's read word
  reg [107:0] base_word;
  integer way_index;

  always @(*) begin
    base_word = 108'h0;
    for (way_index = 0; way_index < WAYS; way_index = way_index + 1) begin
      base_word = base_word | (read_words[108*way_index +: 108] & {108{update_ram & owner_way[way_index]}});
    end
  end

  // Merge the update's entry
  wire        insert    = entry_ram[28];
  wire [1:0]  entry     = entry_ram[27:26];
  wire [26:0] new_entry = {insert, entry_ram[25:0]} & {27{insert}};
  wire [107:0] merged_word;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : merge
      wire replace = update_ram & (entry == e);
      assign merged_word[27*e +: 27] = replace ? new_entry : base_word[27*e +: 27];
    end
  endgenerate

  // Load the merged word, or zero for the clear
  lookup_stage #(.WIDTH(108)) word_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (update_ram | clearing),
    .d           (merged_word),
    .q           (buffer_word)
  );

  // Drain in a cycle in which the owner bank is not read
  assign drain = buffer_full & ~|(bank_busy & owner_bank);

  assign write_bank = {2*WAYS{clearing}} | ({2*WAYS{drain}} & owner_bank);

  // Count the cycles since the buffer was filled
  reg [3:0] age;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      age <= 4'd0;
    end else begin
      buffer_full <= update_ram | (buffer_full & ~drain);
      if (drain | ~buffer_full) begin
        age <= 4'd0;
      end else begin
        age <= age + 4'd1;
      end
    end
  end

  assign flush_request = (age == 4'd8);
  assign flush_next = buffer_full & ~drain & (age == 4'd7);

endmodule
