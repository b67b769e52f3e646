// ---------------------------------------------------------------------------
// extent_check.v    Distance of a DRAM line against a region extent
// ---------------------------------------------------------------------------

module extent_check (
    input  wire [33:0] distance,
    input  wire [5:0]  code,
    output wire        hit
);

    // The distance is the gather's line minus the extent's first line. Code
    // k up to 33 covers distances 0 to 2^k. Three codes are special: no line
    // (61, invalid descriptor), the first line alone (62), and the whole
    // space (63, an extent of 2^40 bytes).
    localparam [5:0] CODE_SINGLE = 6'd62;
    localparam [5:0] CODE_ALL    = 6'd63;

    reg  [33:0] above;
    reg  [33:0] below;
    reg  [33:0] at;
    integer     position;

    always @(*) begin
        for (position = 0; position < 34; position = position + 1) begin
            above[position] = (position > {26'd0, code});
            below[position] = (position < {26'd0, code});
            at[position]    = (position == {26'd0, code});
        end
    end

    wire in_range = ~|(distance & above) & (~|(distance & at) | ~|(distance & below));

    assign hit = (code == CODE_ALL) |
                 (code == CODE_SINGLE) & (distance == 34'd0) |
                 (code <= 6'd33) & in_range;

endmodule
