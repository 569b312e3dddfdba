// One way: two bucket banks

module lookup_way (
  input              clk,
  input              rst_n,
  input              scan_enable,
  input              lookup_l2,
  input              update_l2,
  input      [8:0]   index_l2,
  input              owner_way,
  input      [8:0]   owner_bucket,
  input              buffer_full,
  input      [107:0] buffer_word,
  input      [1:0]   write_bank,
  input      [7:0]   write_address,
  input              lookup_ram,
  output     [1:0]   bank_busy,
  output     [107:0] read_word,
  output     [107:0] data_l4
);

  // Register the index beside the way, the owner bucket for an update
  reg       read_l3;
  reg [8:0] index_l3;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_l3 <= 1'b0;
    end else begin
      read_l3 <= lookup_l2 | (update_l2 & owner_way);
    end
  end

  always @(posedge clk) begin
    index_l3 <= update_l2 ? owner_bucket : index_l2;
  end

  assign bank_busy[0] = read_l3 & ~index_l3[8];
  assign bank_busy[1] = read_l3 & index_l3[8];

  // Entries are held without their reserved bits, which are written as zero
  wire [127:0] write_data;
  wire [107:0] bank_data [0:1];
  wire [127:0] bank_read [0:1];

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : entry
      assign write_data[32*e +: 32] = {5'b0, buffer_word[27*e +: 27]};
      assign bank_data[0][27*e +: 27] = bank_read[0][32*e +: 27];
      assign bank_data[1][27*e +: 27] = bank_read[1][32*e +: 27];
    end
  endgenerate

  // Banks
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      sram_256x128 bucket_macro (
        .clk          (clk),
        .enable       (bank_busy[b] | write_bank[b]),
        .write_enable (write_bank[b]),
        .address      (write_bank[b] ? write_address : index_l3[7:0]),
        .write_data   (write_data),
        .read_data    (bank_read[b])
      );
    end
  endgenerate

  // Note the bank and whether the write buffer holds this bucket
  reg bank_ram;
  reg forward_ram;

  always @(posedge clk) begin
    bank_ram <= index_l3[8];
    forward_ram <= read_l3 & owner_way & (index_l3 == owner_bucket);
  end

  // Mux the banks, taking the buffered word in place of a stale read
  assign read_word = (forward_ram & buffer_full) ? buffer_word : bank_data[bank_ram];

  lookup_stage #(.WIDTH(108)) data_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_ram),
    .d           (read_word),
    .q           (data_l4)
  );

endmodule
