// ---------------------------------------------------------------------------
// ICGx4_ASAP7_75t_R.v    Behavioural model of the clock gate cell
// ---------------------------------------------------------------------------

module ICGx4_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

// Transparent while the clock is low
always @(CLK or ENA or SE) begin
    if (!CLK) begin
        enable_latch <= ENA | SE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule
