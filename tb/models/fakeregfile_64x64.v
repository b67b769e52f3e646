// ---------------------------------------------------------------------------
// fakeregfile_64x64.v    Simulation model of the 64x64 register file
// ---------------------------------------------------------------------------

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire [5:0]  raddr_in,
    input  wire        ren_in,
    input  wire [5:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

reg [63:0] rows [0:63];

// Bit-masked write
always @(posedge wclk) begin
    if (wen_in) begin
        rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// Registered read. A read of the row written on the same edge returns the
// old data. The output holds while ren_in is low.
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= rows[raddr_in];
    end
end

endmodule
