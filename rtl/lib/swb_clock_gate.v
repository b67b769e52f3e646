// ---------------------------------------------------------------------------
// swb_clock_gate.v    Integrated clock gate cell wrapper
// ---------------------------------------------------------------------------

module swb_clock_gate #(
    parameter DRIVE = 1
) (
    input  wire clock_in,
    input  wire enable,
    input  wire scan_enable,
    output wire clock_out
);

// DRIVE 4 selects the stronger cell for a root gate
generate
    if (DRIVE >= 4) begin : high_drive
        ICGx4_ASAP7_75t_R gate_cell (
            .GCLK (clock_out),
            .ENA  (enable),
            .SE   (scan_enable),
            .CLK  (clock_in)
        );
    end else begin : low_drive
        ICGx1_ASAP7_75t_R gate_cell (
            .GCLK (clock_out),
            .ENA  (enable),
            .SE   (scan_enable),
            .CLK  (clock_in)
        );
    end
endgenerate

endmodule
