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
    input  wire [4*ENTRIES-1:0]   s2_lane_onehot,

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
    output reg  [4*ENTRIES-1:0]   s2_lane_bypass_onehot,
    output reg  [1:0]             s2_last_step,
    output reg                    s2_gather_valid,
    output reg  [1:0]             s2_gather_id,
    output reg  [ENTRIES-1:0]     s2_gather_hit,
    output reg                    s2_gather_bypass,
    output reg  [ENTRIES-1:0]     s2_gather_bypass_onehot,
    output reg  [3:0]             s2_gather_lane_match,
    output reg  [ENTRIES-1:0]     s2_candidate,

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

genvar entry;
generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : compare
        wire [31:0] tag = entry_tag[32*entry+31 : 32*entry];
        assign lane_hit[0][entry] = entry_valid[entry] & (tag == line[0]);
        assign lane_hit[1][entry] = entry_valid[entry] & (tag == line[1]);
        assign lane_hit[2][entry] = entry_valid[entry] & (tag == line[2]);
        assign lane_hit[3][entry] = entry_valid[entry] & (tag == line[3]);
        assign gather_hit[entry]  = entry_valid[entry] & (tag == group_gather_line);
    end
endgenerate

// ---------------------------------------------------------------------------
// Compare with the lanes in S2
// ---------------------------------------------------------------------------

// An S2 lane carries its entry, which is in the tags only from the next
// cycle on.
reg [3:0]         lane_bypass;
reg [ENTRIES-1:0] lane_bypass_onehot [0:3];
reg               gather_bypass;
reg [ENTRIES-1:0] gather_bypass_onehot;
reg               s2_match;

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        lane_bypass[i]        = 1'b0;
        lane_bypass_onehot[i] = {ENTRIES{1'b0}};
    end
    gather_bypass        = 1'b0;
    gather_bypass_onehot = {ENTRIES{1'b0}};
    for (j = 0; j < 4; j = j + 1) begin
        for (i = 0; i < 4; i = i + 1) begin
            s2_match = s2_valid & s2_lane_valid[j] & (s2_lane_line[32*j +: 32] == line[i]);
            lane_bypass[i]        = lane_bypass[i] | s2_match;
            lane_bypass_onehot[i] = lane_bypass_onehot[i] | ({ENTRIES{s2_match}} & s2_lane_onehot[ENTRIES*j +: ENTRIES]);
        end
        s2_match = s2_valid & s2_lane_valid[j] & (s2_lane_line[32*j +: 32] == group_gather_line);
        gather_bypass        = gather_bypass | s2_match;
        gather_bypass_onehot = gather_bypass_onehot | ({ENTRIES{s2_match}} & s2_lane_onehot[ENTRIES*j +: ENTRIES]);
    end
end

// ---------------------------------------------------------------------------
// Issue
// ---------------------------------------------------------------------------

// Column conflicts hold the next group in S1 for the extra write cycles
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
        s2_candidate    <= {ENTRIES{1'b0}};
    end else begin
        s2_valid        <= issue;
        s2_gather_valid <= issue & gather_on & gather_found;
        s2_candidate    <= issue ? candidate : {ENTRIES{1'b0}};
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
        s2_last_step           <= group_last_step;
        s2_first_count         <= group_first_count;
        s2_gather_id           <= group_gather_id;
        s2_gather_hit          <= gather_hit;
        s2_gather_bypass       <= gather_bypass;
        s2_gather_bypass_onehot <= gather_bypass_onehot;
        s2_gather_lane_match   <= group_gather_lane_match;
        for (i = 0; i < 4; i = i + 1) begin
            s2_lane_line[32*i +: 32]          <= line[i];
            s2_lane_column[3*i +: 3]          <= column[i];
            s2_lane_hit[ENTRIES*i +: ENTRIES] <= lane_hit[i];
            s2_lane_bypass_onehot[ENTRIES*i +: ENTRIES] <= lane_bypass_onehot[i];
        end
    end
end

assign busy = s2_valid | (hold != 2'd0);

endmodule
