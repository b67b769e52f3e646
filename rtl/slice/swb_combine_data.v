// ---------------------------------------------------------------------------
// swb_combine_data.v    S3 column writes with conflict steps
// ---------------------------------------------------------------------------

module swb_combine_data #(
    parameter ENTRIES = 48
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               s2_valid,
    input  wire [3:0]         s2_lane_live,
    input  wire [11:0]        s2_lane_column,
    input  wire [7:0]         s2_lane_rank,
    input  wire [3:0]         s2_lane_last,
    input  wire [15:0]        s2_lane_merge,
    input  wire [255:0]       s2_lane_data,
    input  wire [31:0]        s2_lane_mask,
    input  wire [23:0]        s2_lane_entry,
    input  wire [1:0]         s2_last_step,

    output reg  [255:0]       lane_mask_line,
    output reg  [ENTRIES-1:0] pending_clear,

    output reg  [7:0]         write_enable,
    output reg  [47:0]        write_address,
    output reg  [511:0]       write_data,
    output reg  [511:0]       write_mask,

    output wire               busy
);

integer i;
integer j;
integer b;
integer c;
integer t;

// ---------------------------------------------------------------------------
// Merge lanes of one cell
// ---------------------------------------------------------------------------

// Lanes to one entry and column share a write, the later lane winning on
// a byte.
reg [63:0] merged_data [0:3];
reg [7:0]  merged_mask [0:3];
reg [63:0] merged_line [0:3];
reg [3:0]  select [0:31];

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        merged_data[i] = 64'd0;
        merged_mask[i] = 8'd0;
        for (j = 0; j < 4; j = j + 1) begin
            if (j == i || (j < i && s2_lane_merge[4*i+j])) begin
                for (b = 0; b < 8; b = b + 1) begin
                    if (s2_lane_mask[8*j+b]) begin
                        merged_data[i][8*b +: 8] = s2_lane_data[64*j+8*b +: 8];
                    end
                end
                merged_mask[i] = merged_mask[i] | s2_lane_mask[8*j +: 8];
            end
        end
    end

    // byte mask placed in its column, for the entry's line mask
    for (i = 0; i < 4; i = i + 1) begin
        merged_line[i] = 64'd0;
        for (c = 0; c < 8; c = c + 1) begin
            if (s2_lane_live[i] && s2_lane_column[3*i +: 3] == c[2:0]) begin
                merged_line[i][8*c +: 8] = merged_mask[i];
            end
        end
    end

    // lane written to each column in each step
    for (c = 0; c < 8; c = c + 1) begin
        for (t = 0; t < 4; t = t + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                select[4*c+t][i] = s2_lane_live[i] & (s2_lane_column[3*i +: 3] == c[2:0]) & (s2_lane_rank[2*i +: 2] == t[1:0]);
            end
        end
    end
end

// ---------------------------------------------------------------------------
// S3 register
// ---------------------------------------------------------------------------

reg         s3_valid;
reg  [3:0]  step;
reg  [1:0]  last_step;
reg  [3:0]  lane_live;
reg  [23:0] lane_entry;
reg  [7:0]  lane_rank;
reg  [3:0]  lane_last;
reg  [255:0] lane_data;
reg  [31:0] lane_mask;
reg  [3:0]  column_select [0:31];
wire        final_step;

// step is one-hot
assign final_step = step[last_step];

always @(posedge clk) begin
    if (!rst_n) begin
        s3_valid <= 1'b0;
        step     <= 4'b0001;
    end else if (s2_valid) begin
        s3_valid <= 1'b1;
        step     <= 4'b0001;
    end else if (s3_valid) begin
        s3_valid <= ~final_step;
        step     <= {step[2:0], 1'b0};
    end
end

always @(posedge clk) begin
    if (s2_valid) begin
        last_step  <= s2_last_step;
        lane_live  <= s2_lane_live;
        lane_entry <= s2_lane_entry;
        lane_rank  <= s2_lane_rank;
        lane_last  <= s2_lane_last;
        for (i = 0; i < 4; i = i + 1) begin
            lane_data[64*i +: 64] <= merged_data[i];
            lane_mask[8*i +: 8]   <= merged_mask[i];
        end
        for (i = 0; i < 32; i = i + 1) begin
            column_select[i] <= select[i];
        end
    end
end

// line masks are wanted in the first step alone
always @(posedge clk) begin
    if (s2_valid) begin
        for (i = 0; i < 4; i = i + 1) begin
            lane_mask_line[64*i +: 64] <= merged_line[i];
        end
    end
end

// ---------------------------------------------------------------------------
// Column writes
// ---------------------------------------------------------------------------

reg [3:0] now [0:7];

always @(*) begin
    write_enable  = 8'd0;
    write_address = 48'd0;
    write_data    = 512'd0;
    write_mask    = 512'd0;
    for (c = 0; c < 8; c = c + 1) begin
        now[c] = 4'd0;
        for (t = 0; t < 4; t = t + 1) begin
            if (s3_valid && step[t]) begin
                now[c] = now[c] | column_select[4*c+t];
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (now[c][i]) begin
                write_enable[c]         = 1'b1;
                write_address[6*c +: 6] = write_address[6*c +: 6] | lane_entry[6*i +: 6];
                write_data[64*c +: 64]  = write_data[64*c +: 64] | lane_data[64*i +: 64];
                for (b = 0; b < 8; b = b + 1) begin
                    write_mask[64*c+8*b +: 8] = write_mask[64*c+8*b +: 8] | {8{lane_mask[8*i+b]}};
                end
            end
        end
    end

    // The flag drops a cycle before the last write of an entry, since the
    // drain reads the row a cycle after it chooses the entry.
    pending_clear = {ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
        if (s3_valid && lane_live[i] && lane_last[i] && lane_rank[2*i +: 2] != 2'd0 && step[lane_rank[2*i +: 2] - 2'd1]) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (lane_entry[6*i +: 6] == j[5:0]) begin
                    pending_clear[j] = 1'b1;
                end
            end
        end
    end
end

assign busy = s3_valid;

endmodule
