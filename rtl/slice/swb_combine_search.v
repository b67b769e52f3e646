// ---------------------------------------------------------------------------
// swb_combine_search.v    S1 tag search and S2 bypass compare
// ---------------------------------------------------------------------------

module swb_combine_search #(
    parameter ENTRIES = 48
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   group_valid,
    input  wire [3:0]             group_lane_valid,
    input  wire [139:0]           group_lane_addr,
    input  wire [255:0]           group_lane_data,
    input  wire [31:0]            group_lane_mask,
    input  wire                   group_gather_valid,
    input  wire                   group_gather_here,
    input  wire [31:0]            group_gather_line,
    input  wire [1:0]             group_gather_id,
    input  wire [159:0]           group_key_copy,
    input  wire [63:0]            group_gather_copy,
    input  wire [3:0]             group_first,
    input  wire [7:0]             group_first_index,
    input  wire [2:0]             group_first_count,
    input  wire [3:0]             group_live,
    input  wire [7:0]             group_rank,
    input  wire [3:0]             group_last,
    input  wire [1:0]             group_last_step,
    input  wire [15:0]            group_merge,
    input  wire [3:0]             group_gather_lane_match,
    output wire                   issue,

    input  wire [ENTRIES-1:0]     entry_valid,
    input  wire [ENTRIES*32-1:0]  entry_tag,
    input  wire [6:0]             free_count,

    output wire                   search_valid,
    output wire                   miss_valid,
    output wire [1:0]             miss_id,

    output reg                    s2_valid,
    output reg  [3:0]             s2_lane_valid,
    output reg  [127:0]           s2_lane_line,
    output reg  [11:0]            s2_lane_column,
    output reg  [255:0]           s2_lane_data,
    output reg  [31:0]            s2_lane_mask,
    output reg  [3:0]             s2_lane_first,
    output reg  [7:0]             s2_lane_first_index,
    output reg  [3:0]             s2_lane_live,
    output reg  [7:0]             s2_lane_rank,
    output reg  [3:0]             s2_lane_last,
    output reg  [15:0]            s2_lane_merge,
    output reg  [4*ENTRIES-1:0]   s2_lane_hit,
    output reg  [3:0]             s2_lane_bypass,
    output reg  [15:0]            s2_lane_bypass_lane,
    output reg  [3:0]             s2_lane_gathered,
    output reg  [1:0]             s2_last_step,
    output reg                    s2_gather_valid,
    output reg  [1:0]             s2_gather_id,
    output reg  [ENTRIES-1:0]     s2_gather_hit,
    output reg                    s2_gather_bypass,
    output reg  [3:0]             s2_gather_bypass_lane,
    output reg  [3:0]             s2_gather_lane_match,
    output reg  [ENTRIES-1:0]     s2_candidate,
    input  wire                   entry_update,

    output wire                   busy
);

integer i;
integer j;

// ---------------------------------------------------------------------------
// Keys
// ---------------------------------------------------------------------------

wire [31:0] line     [0:3];
wire [2:0]  column   [0:3];
wire        gather_on;

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : key
        assign line[lane]   = group_lane_addr[35*lane+34 : 35*lane+3];
        assign column[lane] = group_lane_addr[35*lane+2 : 35*lane];
    end
endgenerate

assign gather_on = group_gather_valid & group_gather_here;

// ---------------------------------------------------------------------------
// Tag compare
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0] lane_hit [0:3];
wire [ENTRIES-1:0] gather_hit;

// The key copies share out the compares, the lane keys by halves of the
// entries and the gather key by quarters
genvar entry;
generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : compare
        wire [31:0]  tag = entry_tag[32*entry+31 : 32*entry];
        wire [127:0] keys = (entry < ENTRIES / 2) ?
                           {line[3], line[2], line[1], line[0]} : group_key_copy[127:0];
        wire [31:0]  gather_key = (entry < ENTRIES / 4)     ? group_gather_line :
                                  (entry < ENTRIES / 2)     ? group_gather_copy[31:0] :
                                  (entry < 3 * ENTRIES / 4) ? group_key_copy[159:128] :
                                                              group_gather_copy[63:32];
        assign lane_hit[0][entry] = entry_valid[entry] & (tag == keys[31:0]);
        assign lane_hit[1][entry] = entry_valid[entry] & (tag == keys[63:32]);
        assign lane_hit[2][entry] = entry_valid[entry] & (tag == keys[95:64]);
        assign lane_hit[3][entry] = entry_valid[entry] & (tag == keys[127:96]);
        assign gather_hit[entry]  = entry_valid[entry] & (tag == gather_key);
    end
endgenerate

// ---------------------------------------------------------------------------
// Compare with the lanes in S2
// ---------------------------------------------------------------------------

// Only the matching S2 lanes are registered. Their entries are registered
// by the allocation at the same edge and combined in S2, so that no S2
// result reaches this stage.
reg [3:0]  lane_bypass_lane [0:3];
reg [3:0]  gather_bypass_lane;
reg [3:0]  lane_bypass;
reg [3:0]  lane_gathered;
reg        gather_bypass;
reg [31:0] s2_gather_line;

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
            lane_bypass_lane[i][j] = s2_valid & s2_lane_valid[j] & (s2_lane_line[32*j +: 32] == line[i]);
        end
        lane_bypass[i] = |lane_bypass_lane[i];

        // a gather in S2 closes every entry of its line
        lane_gathered[i] = s2_valid & s2_gather_valid & (s2_gather_line == line[i]);
    end
    for (j = 0; j < 4; j = j + 1) begin
        gather_bypass_lane[j] = s2_valid & s2_lane_valid[j] & (s2_lane_line[32*j +: 32] == group_gather_line);
    end
    gather_bypass = |gather_bypass_lane;
end

// ---------------------------------------------------------------------------
// Issue
// ---------------------------------------------------------------------------

// Column conflicts hold the next group in S1 for the extra write cycles.
// Both entry counts are registers.
reg  [1:0] hold;
reg  [2:0] s2_first_count;
wire [3:0] entries_needed;
wire       room;
wire       gather_found;

assign entries_needed = {1'b0, group_first_count} + (s2_valid ? {1'b0, s2_first_count} : 4'd0);
assign room           = (free_count >= {3'd0, entries_needed});
assign issue          = group_valid & (hold == 2'd0) & room;

assign gather_found = (|gather_hit) | gather_bypass | (|group_gather_lane_match);
assign search_valid = issue & group_gather_valid;
assign miss_valid   = search_valid & ~(gather_on & gather_found);
assign miss_id      = group_gather_id;

always @(posedge clk) begin
    if (!rst_n) begin
        hold <= 2'd0;
    end else if (issue) begin
        hold <= group_last_step;
    end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
    end
end

// ---------------------------------------------------------------------------
// S2 register
// ---------------------------------------------------------------------------

// entries in the tags that S2 may merge into, kept from the drain's choice
reg [ENTRIES-1:0] candidate;

always @(*) begin
    candidate = {ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
        if (group_first[i]) begin
            candidate = candidate | lane_hit[i];
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        s2_valid        <= 1'b0;
        s2_gather_valid <= 1'b0;
    end else begin
        s2_valid        <= issue;
        s2_gather_valid <= issue & gather_on & gather_found;
    end
end

// Clear from the second reset cycle on, when no group is issued
always @(posedge clk) begin
    if (entry_update) begin
        s2_candidate <= issue ? candidate : {ENTRIES{1'b0}};
    end
end

always @(posedge clk) begin
    if (group_valid) begin
        s2_lane_valid          <= group_lane_valid;
        s2_lane_data           <= group_lane_data;
        s2_lane_mask           <= group_lane_mask;
        s2_lane_first          <= group_first;
        s2_lane_first_index    <= group_first_index;
        s2_lane_live           <= group_live;
        s2_lane_rank           <= group_rank;
        s2_lane_last           <= group_last;
        s2_lane_merge          <= group_merge;
        s2_lane_bypass         <= lane_bypass;
        s2_lane_gathered       <= lane_gathered;
        s2_last_step           <= group_last_step;
        s2_first_count         <= group_first_count;
        s2_gather_id           <= group_gather_id;
        s2_gather_bypass       <= gather_bypass;
        s2_gather_bypass_lane  <= gather_bypass_lane;
        s2_gather_lane_match   <= group_gather_lane_match;
        for (i = 0; i < 4; i = i + 1) begin
            s2_lane_line[32*i +: 32]          <= line[i];
            s2_lane_column[3*i +: 3]          <= column[i];
            s2_lane_hit[ENTRIES*i +: ENTRIES] <= lane_hit[i];
            s2_lane_bypass_lane[4*i +: 4]     <= lane_bypass_lane[i];
        end
    end
end

// The gather's line and tag hits are read only with S2's gather valid
always @(posedge clk) begin
    if (group_valid & group_gather_valid) begin
        s2_gather_line <= group_gather_line;
        s2_gather_hit  <= gather_hit;
    end
end

assign busy = s2_valid | (hold != 2'd0);

endmodule
