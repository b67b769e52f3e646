// ---------------------------------------------------------------------------
// swb_regfile_64x64.v    Two-port 64x64 register file wrapper
// ---------------------------------------------------------------------------

module swb_regfile_64x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

// One clock for both ports. Read data follows the clock edge of the read
// and holds until the next read.
fakeregfile_64x64 macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
);

endmodule
