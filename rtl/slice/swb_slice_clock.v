// ---------------------------------------------------------------------------
// swb_slice_clock.v    Slice root clock gate, wake and busy
// ---------------------------------------------------------------------------

module swb_slice_clock (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire test_mode,
    input  wire wake,
    input  wire busy,
    output wire gated_clock
);

reg  wake_q;
reg  busy_q;
wire enable;

// Beside the gate on the free-running clock
always @(posedge clk) begin
    wake_q <= wake;
end

always @(posedge gated_clock) begin
    if (!rst_n) begin
        busy_q <= 1'b0;
    end else begin
        busy_q <= busy;
    end
end

// Reset holds the gate open so that the synchronous resets see edges
assign enable = wake_q | busy_q | ~rst_n;

swb_clock_gate #(
    .DRIVE (4)
) root_gate (
    .clock_in    (clk),
    .enable      (enable),
    .scan_enable (scan_en | test_mode),
    .clock_out   (gated_clock)
);

endmodule
