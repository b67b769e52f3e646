// ---------------------------------------------------------------------------
// unit_clock_gate.v    Root clock gate of a unit with its wake register
// ---------------------------------------------------------------------------

module unit_clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire wake,
    input  wire busy,
    output wire gclk
);

    reg  wake_q;
    wire enable;

    // Wake register, placed beside the gate on the ungated clock
    always @(posedge clk) begin
        if (!rst_n) begin
            wake_q <= 1'b0;
        end else begin
            wake_q <= wake;
        end
    end

    // Open in reset, so that the synchronous resets behind the gate act
    assign enable = wake_q | busy | ~rst_n;

    swb_clock_gate #(
        .DRIVE (4)
    ) u_gate (
        .clock_in    (clk),
        .enable      (enable),
        .scan_enable (scan_en),
        .clock_out   (gclk)
    );

endmodule
