// Table clear after reset

module lookup_clear (
  input            clk,
  input            rst_n,
  output reg [7:0] address,
  output           clearing,
  output reg       clear_done,
  output           clear_done_next
);

  assign clearing = ~clear_done;
  assign clear_done_next = clear_done | (address == 8'd255);

  always @(posedge clk) begin
    if (!rst_n) begin
      address <= 8'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      address <= address + 8'd1;
      clear_done <= (address == 8'd255);
    end
  end

endmodule
