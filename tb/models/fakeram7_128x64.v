// ---------------------------------------------------------------------------
// fakeram7_128x64.v    Simulation model of the 128x64 single-port SRAM
// ---------------------------------------------------------------------------

module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:127];

    // Write
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read, output held until the next read
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
