// ---------------------------------------------------------------------------
// swb_lane_input.v    Lane input register, group queue and analysis
// ---------------------------------------------------------------------------

module swb_lane_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   slice_id,

    input  wire [3:0]   lane_valid,
    input  wire [139:0] lane_addr,
    input  wire [255:0] lane_data,
    input  wire [31:0]  lane_mask,
    input  wire         lane_gather_valid,
    input  wire [33:0]  lane_gather_addr,
    input  wire [1:0]   lane_gather_id,

    input  wire         issue,
    output reg          group_valid,
    output wire [3:0]   group_lane_valid,
    output wire [139:0] group_lane_addr,
    output wire [255:0] group_lane_data,
    output wire [31:0]  group_lane_mask,
    output wire         group_gather_valid,
    output wire         group_gather_here,
    output wire [31:0]  group_gather_line,
    output wire [1:0]   group_gather_id,
    output wire [159:0] group_key_copy,
    output wire [63:0]  group_gather_copy,

    output wire [3:0]   group_first,
    output wire [7:0]   group_first_index,
    output wire [2:0]   group_first_count,
    output wire [3:0]   group_live,
    output wire [7:0]   group_rank,
    output wire [3:0]   group_last,
    output wire [1:0]   group_last_step,
    output wire [15:0]  group_merge,
    output wire [3:0]   group_gather_lane_match,

    output reg          credit,
    output wire         busy
);

localparam GROUP_BITS    = 468;
localparam ANALYSIS_BITS = 16;
localparam DEPTH         = 7;

integer i;
integer j;

// ---------------------------------------------------------------------------
// Group queue
// ---------------------------------------------------------------------------

// The front register is the S0 input register whenever the queue is empty,
// so a group reaches S1 in the cycle after it is captured. Front and queue
// together hold the 8 groups that the credits allow.
wire                  port_active;
wire                  port_gather_here;
wire [GROUP_BITS-1:0] port_group;
reg  [GROUP_BITS-1:0] queue [0:DEPTH-1];
reg  [ANALYSIS_BITS-1:0] queue_analysis [0:DEPTH-1];
reg  [ANALYSIS_BITS-1:0] port_analysis;
reg  [2:0]            head;
reg  [2:0]            tail;
reg  [2:0]            count;
wire                  empty;
wire                  advance;
wire                  take_port;
wire                  push;
wire                  pop;
wire [GROUP_BITS-1:0] next_group;

assign port_active      = (|lane_valid) | lane_gather_valid;
assign port_gather_here = lane_gather_valid & (lane_gather_addr[1:0] == slice_id);

assign port_group = {
    lane_gather_id,
    lane_gather_addr[33:2],
    port_gather_here,
    lane_gather_valid,
    lane_mask,
    lane_data,
    lane_addr,
    lane_valid
};

assign empty     = (count == 3'd0);
assign advance   = issue | ~group_valid;
assign take_port = advance & empty & port_active;
assign pop       = advance & ~empty;
assign push      = port_active & ~take_port;

reg [GROUP_BITS-1:0]    queue_head;
reg [ANALYSIS_BITS-1:0] queue_head_analysis;

always @(*) begin
    queue_head          = {GROUP_BITS{1'b0}};
    queue_head_analysis = {ANALYSIS_BITS{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1) begin
        if (head == i[2:0]) begin
            queue_head          = queue_head | queue[i];
            queue_head_analysis = queue_head_analysis | queue_analysis[i];
        end
    end
end

assign next_group = empty ? port_group : queue_head;

// The tail slot is free, so every port group is written there. The write
// enable then comes from the port and the tail alone, not from the issue.
genvar slot;
generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : queue_slot
        always @(posedge clk) begin
            if (port_active && tail == slot) begin
                queue[slot]          <= port_group;
                queue_analysis[slot] <= port_analysis;
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        head  <= 3'd0;
        tail  <= 3'd0;
        count <= 3'd0;
    end else begin
        if (push) begin
            tail <= (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;
        end
        if (pop) begin
            head <= (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
        end
        if (push & ~pop) begin
            count <= count + 3'd1;
        end else if (pop & ~push) begin
            count <= count - 3'd1;
        end
    end
end

// ---------------------------------------------------------------------------
// Lane pair compares
// ---------------------------------------------------------------------------

// The compares are made on the port and queued with the group, so that
// they do not wait for the queue read.
wire [31:0] port_line   [0:3];
wire [2:0]  port_column [0:3];
wire [31:0] port_gather_line;

assign port_gather_line = lane_gather_addr[33:2];

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : key
        assign port_line[lane]   = lane_addr[35*lane+34 : 35*lane+3];
        assign port_column[lane] = lane_addr[35*lane+2 : 35*lane];
    end
endgenerate

// pair_line[k] and pair_column[k] cover the lane pairs (1,0) (2,0) (2,1)
// (3,0) (3,1) (3,2)
reg [5:0]               port_pair_line;
reg [5:0]               port_pair_column;
reg [3:0]               port_gather_match;
wire [ANALYSIS_BITS-1:0] analysis;

always @(*) begin
    port_pair_line[0] = (port_line[1] == port_line[0]);
    port_pair_line[1] = (port_line[2] == port_line[0]);
    port_pair_line[2] = (port_line[2] == port_line[1]);
    port_pair_line[3] = (port_line[3] == port_line[0]);
    port_pair_line[4] = (port_line[3] == port_line[1]);
    port_pair_line[5] = (port_line[3] == port_line[2]);
    port_pair_column[0] = (port_column[1] == port_column[0]);
    port_pair_column[1] = (port_column[2] == port_column[0]);
    port_pair_column[2] = (port_column[2] == port_column[1]);
    port_pair_column[3] = (port_column[3] == port_column[0]);
    port_pair_column[4] = (port_column[3] == port_column[1]);
    port_pair_column[5] = (port_column[3] == port_column[2]);
    for (i = 0; i < 4; i = i + 1) begin
        port_gather_match[i] = (port_line[i] == port_gather_line);
    end
    port_analysis = {port_gather_match, port_pair_column, port_pair_line};
end

assign analysis = empty ? port_analysis : queue_head_analysis;

// First lanes of the next group, for the entry count that the issue needs
wire [3:0] next_valid;
reg  [2:0] next_count;

assign next_valid = next_group[3:0];

always @(*) begin
    next_count = {2'd0, next_valid[0]};
    next_count = next_count + {2'd0, next_valid[1] & ~(next_valid[0] & analysis[0])};
    next_count = next_count + {2'd0, next_valid[2] & ~(next_valid[0] & analysis[1]) & ~(next_valid[1] & analysis[2])};
    next_count = next_count + {2'd0, next_valid[3] & ~(next_valid[0] & analysis[3]) & ~(next_valid[1] & analysis[4]) & ~(next_valid[2] & analysis[5])};
end

// ---------------------------------------------------------------------------
// Front register
// ---------------------------------------------------------------------------

reg [GROUP_BITS-1:0]    front;
reg [ANALYSIS_BITS-1:0] front_analysis;
reg [2:0]               front_first_count;
reg [159:0]             front_key_copy;
reg [63:0]              front_gather_copy;
wire [159:0]            next_key;

always @(posedge clk) begin
    if (!rst_n) begin
        group_valid <= 1'b0;
    end else if (advance) begin
        group_valid <= take_port | ~empty;
    end
end

// Second copy of the four lane lines and the gather line, for half of the
// tag compares, and two more of the gather line. Each copy then drives
// the keys of half the entries, or of a quarter for the gather, whose
// miss is answered from this compare in the same cycle.
assign next_key = {next_group[465:434],
                   next_group[143:112], next_group[108:77], next_group[73:42], next_group[38:7]};

always @(posedge clk) begin
    if (take_port | pop) begin
        front_key_copy    <= next_key;
        front             <= next_group;
        front_analysis    <= analysis;
        front_first_count <= next_count;
    end
end

// The gather copies are read only with a gather valid
wire next_gather_valid;

assign next_gather_valid = next_group[432];

always @(posedge clk) begin
    if ((take_port | pop) & next_gather_valid) begin
        front_gather_copy <= {2{next_key[159:128]}};
    end
end

assign group_lane_valid   = front[3:0];
assign group_lane_addr    = front[143:4];
assign group_lane_data    = front[399:144];
assign group_lane_mask    = front[431:400];
assign group_gather_valid = front[432];
assign group_gather_here  = front[433];
assign group_gather_line  = front[465:434];
assign group_gather_id    = front[467:466];
assign group_key_copy     = front_key_copy;
assign group_gather_copy  = front_gather_copy;

// ---------------------------------------------------------------------------
// Group analysis
// ---------------------------------------------------------------------------

wire [5:0] pair_line;
wire [5:0] pair_column;
reg  [3:0] same_line [0:3];
reg  [3:0] same_cell [0:3];
reg  [3:0] first;
reg  [1:0] first_index [0:3];
reg  [3:0] live;
reg  [1:0] rank [0:3];
reg  [3:0] last;
reg  [1:0] last_step;

assign pair_line   = front_analysis[5:0];
assign pair_column = front_analysis[11:6];

// same_line[i][j]: lanes i and j write one line. same_cell: and one column.
reg [3:0] same_column [0:3];

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        same_line[i][i]   = 1'b0;
        same_column[i][i] = 1'b1;
    end
    same_line[1][0]   = pair_line[0];
    same_line[2][0]   = pair_line[1];
    same_line[2][1]   = pair_line[2];
    same_line[3][0]   = pair_line[3];
    same_line[3][1]   = pair_line[4];
    same_line[3][2]   = pair_line[5];
    same_column[1][0] = pair_column[0];
    same_column[2][0] = pair_column[1];
    same_column[2][1] = pair_column[2];
    same_column[3][0] = pair_column[3];
    same_column[3][1] = pair_column[4];
    same_column[3][2] = pair_column[5];
    for (i = 0; i < 4; i = i + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (j > i) begin
                same_line[i][j]   = same_line[j][i];
                same_column[i][j] = same_column[j][i];
            end
        end
    end
    for (i = 0; i < 4; i = i + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
            same_line[i][j] = same_line[i][j] & group_lane_valid[i] & group_lane_valid[j];
            same_cell[i][j] = same_line[i][j] & same_column[i][j];
        end
    end

    // first lane of each line owns the entry for the others
    for (i = 0; i < 4; i = i + 1) begin
        first[i]       = group_lane_valid[i];
        first_index[i] = i[1:0];
        for (j = 3; j >= 0; j = j - 1) begin
            if (j < i && same_line[i][j]) begin
                first[i]       = 1'b0;
                first_index[i] = j[1:0];
            end
        end
    end

    // a lane merged into a later lane of its cell writes nothing itself
    for (j = 0; j < 4; j = j + 1) begin
        live[j] = group_lane_valid[j];
        for (i = 0; i < 4; i = i + 1) begin
            if (i > j && same_cell[i][j]) begin
                live[j] = 1'b0;
            end
        end
    end

    // write step of each live lane within its column
    for (i = 0; i < 4; i = i + 1) begin
        rank[i] = 2'd0;
        for (j = 0; j < 4; j = j + 1) begin
            if (j < i && live[j] && same_column[i][j]) begin
                rank[i] = rank[i] + 2'd1;
            end
        end
    end

    // last write of each entry
    last_step = 2'd0;
    for (i = 0; i < 4; i = i + 1) begin
        last[i] = live[i];
        for (j = 0; j < 4; j = j + 1) begin
            if (live[j] && same_line[i][j] && rank[j] > rank[i]) begin
                last[i] = 1'b0;
            end
        end
        if (live[i] && rank[i] > last_step) begin
            last_step = rank[i];
        end
    end
end

assign group_first             = first;
assign group_first_index       = {first_index[3], first_index[2], first_index[1], first_index[0]};
assign group_first_count       = front_first_count;
assign group_live              = live;
assign group_rank              = {rank[3], rank[2], rank[1], rank[0]};
assign group_last              = last;
assign group_last_step         = last_step;
assign group_merge             = {same_cell[3], same_cell[2], same_cell[1], same_cell[0]};
assign group_gather_lane_match = front_analysis[15:12] & group_lane_valid;

// ---------------------------------------------------------------------------
// Credit return
// ---------------------------------------------------------------------------

always @(posedge clk) begin
    if (!rst_n) begin
        credit <= 1'b0;
    end else begin
        credit <= issue;
    end
end

assign busy = group_valid | ~empty | credit;

endmodule
