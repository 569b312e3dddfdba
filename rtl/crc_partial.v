// Partial CRC over a key slice

module crc_partial #(
  parameter [31:0] POLY = 32'h04C11DB7,
  parameter        HIGH = 295,
  parameter        LOW  = 0,
  parameter        BITS = 32
) (
  input  [HIGH:LOW]  key,
  output [BITS-1:0]  sum
);

  // Key bit k is followed by k more bits, so it adds x^(k+32) mod POLY to the
  // remainder. Bit k of the result is set when key bit k feeds CRC bit crc_bit.
  function automatic [295:0] key_mask(input [4:0] crc_bit);
    integer k;
    reg [31:0] remainder;
    begin
      remainder = POLY;
      key_mask = 296'b0;
      for (k = 0; k < 296; k = k + 1) begin
        key_mask[k] = remainder[crc_bit];
        remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLY : 32'h0);
      end
    end
  endfunction

  genvar j;
  generate
    for (j = 0; j < BITS; j = j + 1) begin : crc_bit
      localparam [295:0] MASK = key_mask(j[4:0]);
      assign sum[j] = ^(key & MASK[HIGH:LOW]);
    end
  endgenerate

endmodule
