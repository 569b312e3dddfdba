// Model of the fakeram_256x128 macro

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  // Read data is unknown in a write cycle and while the macro is idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
