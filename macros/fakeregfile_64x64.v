// Model of fakeregfile_64x64

module fakeregfile_64x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input             wen_in,
    input      [5:0]  raddr_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    output reg [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // write under mask
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read, unknown on a collision or while not enabled
    always @(posedge rclk) begin
        if (!ren_in) begin
            rdata_out <= {64{1'bx}};
        end else if (wen_in && (raddr_in == waddr_in)) begin
            rdata_out <= {64{1'bx}};
        end else begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
