// Version table

module lookup_version (
  input             clk,
  input             scan_enable,
  input             clearing,
  input      [7:0]  clear_address,
  input             lookup_l0,
  input             version_l0,
  input      [9:2]  vip_l0,
  input      [7:0]  version_address,
  input      [63:0] version_data,
  input             lookup_l1,
  input      [1:0]  vip_l1,
  output     [5:0]  current_l2,
  output     [5:0]  previous_l2
);

  // Write in the slot's L0 cycle, or zero during the clear
  wire write = clearing | version_l0;
  wire [7:0] address = clearing ? clear_address : (version_l0 ? version_address : vip_l0);
  wire [63:0] write_data = clearing ? 64'h0 : version_data;
  wire [63:0] read_data;

  sram_256x64 table_macro (
    .clk          (clk),
    .enable       (write | lookup_l0),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Select the VIP's current and previous version
  wire [11:0] field = read_data[16 * vip_l1 +: 12];

  lookup_stage #(.WIDTH(12)) field_register (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (lookup_l1),
    .d           (field),
    .q           ({previous_l2, current_l2})
  );

endmodule
