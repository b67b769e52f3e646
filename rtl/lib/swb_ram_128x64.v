// ---------------------------------------------------------------------------
// swb_ram_128x64.v    Single-port 128x64 SRAM wrapper
// ---------------------------------------------------------------------------

module swb_ram_128x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

// Read data follows the clock edge of the read and holds until the next read
fakeram7_128x64 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
);

endmodule
