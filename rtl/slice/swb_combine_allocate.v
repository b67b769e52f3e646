// ---------------------------------------------------------------------------
// swb_combine_allocate.v    S2 merge or allocate, entry table
// ---------------------------------------------------------------------------

module swb_combine_allocate #(
    parameter ENTRIES = 48
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire                       s2_valid,
    input  wire [3:0]                 s2_lane_valid,
    input  wire [127:0]               s2_lane_line,
    input  wire [3:0]                 s2_lane_first,
    input  wire [7:0]                 s2_lane_first_index,
    input  wire [4*ENTRIES-1:0]       s2_lane_hit,
    input  wire                       s2_load,
    input  wire [3:0]                 s2_lane_bypass,
    input  wire [15:0]                s2_lane_bypass_lane,
    input  wire [3:0]                 s2_lane_gathered,
    input  wire                       s2_gather_valid,
    input  wire [ENTRIES-1:0]         s2_gather_hit,
    input  wire                       s2_gather_bypass,
    input  wire [3:0]                 s2_gather_bypass_lane,
    input  wire [3:0]                 s2_gather_lane_match,
    output wire [23:0]                s2_lane_entry,
    input  wire [ENTRIES-1:0]         s2_candidate,
    output wire [ENTRIES-1:0]         s2_open_candidate,
    output wire [ENTRIES-1:0]         gather_wait,
    output wire [ENTRIES-1:0]         gather_early,

    input  wire [3:0]                 s2_lane_live,
    input  wire [3:0]                 s2_lane_last,
    input  wire [7:0]                 s2_lane_rank,
    input  wire [255:0]               s3_lane_mask_line,
    input  wire [ENTRIES-1:0]         pending_clear,

    input  wire [ENTRIES-1:0]         closing,
    input  wire                       release_pending,
    input  wire                       release_valid,
    input  wire [5:0]                 release_index,
    input  wire [ENTRIES-1:0]         release_slot,
    input  wire                       entry_update,

    output wire [ENTRIES-1:0]         entry_valid,
    output wire [ENTRIES-1:0]         entry_chosen,
    output wire [ENTRIES-1:0]         entry_blocked,
    output wire [ENTRIES-1:0]         entry_pending,
    output wire [ENTRIES-1:0]         entry_full,
    output wire [ENTRIES*32-1:0]      entry_tag,
    output wire [ENTRIES*64-1:0]      entry_mask,
    output wire [ENTRIES*ENTRIES-1:0] entry_older,
    output wire [6:0]                 free_count,

    output wire                       busy
);

localparam [6:0] ENTRY_COUNT = ENTRIES;

integer i;
integer k;

function automatic [ENTRIES-1:0] decode;
    input [5:0] index;
    integer n;
    begin
        for (n = 0; n < ENTRIES; n = n + 1) begin
            decode[n] = (index == n[5:0]);
        end
    end
endfunction

// entries whose number has bit b set
function automatic [ENTRIES-1:0] index_bit;
    input [2:0] b;
    integer n;
    begin
        for (n = 0; n < ENTRIES; n = n + 1) begin
            index_bit[n] = ((n >> b) % 2) == 1;
        end
    end
endfunction

function automatic [5:0] encode;
    input [ENTRIES-1:0] onehot;
    reg [2:0] b;
    begin
        encode = 6'd0;
        for (b = 0; b < 6; b = b + 1) begin
            encode = encode | ({5'd0, |(onehot & index_bit(b))} << b);
        end
    end
endfunction

function automatic [5:0] wrap;
    input [6:0] position;
    begin
        if (position >= ENTRY_COUNT) begin
            wrap = position[5:0] - ENTRY_COUNT[5:0];
        end else begin
            wrap = position[5:0];
        end
    end
endfunction

// ---------------------------------------------------------------------------
// Entry state
// ---------------------------------------------------------------------------

reg [ENTRIES-1:0]    valid_q;
reg [ENTRIES-1:0]    open_q;
reg [ENTRIES-1:0]    chosen_q;
reg [ENTRIES-1:0]    blocked_q;
reg [ENTRIES-1:0]    pending_q;
reg [ENTRIES-1:0]    tail_q;
reg [ENTRIES-1:0]    has_next_q;
reg [5:0]            next_q [0:ENTRIES-1];
reg [ENTRIES*32-1:0] tag_q;
reg [ENTRIES*64-1:0] mask_q;

// ---------------------------------------------------------------------------
// Free-entry FIFO head
// ---------------------------------------------------------------------------

// The four head entries are registered as indices and decoded here, so S2
// allocates without reading the FIFO. A head slot is live when the FIFO
// held its entry when it was loaded.
reg  [5:0]         fifo_q [0:ENTRIES-1];
reg  [5:0]         read_pointer;
reg  [5:0]         write_pointer;
reg  [6:0]         count_q;
reg  [5:0]         prefetch_index [0:3];
reg  [3:0]         prefetch_live;
reg  [ENTRIES-1:0] prefetch_onehot [0:3];
reg  [ENTRIES-1:0] spare;
wire [ENTRIES-1:0] release_onehot;

always @(*) begin
    spare = {ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
        prefetch_onehot[i] = decode(prefetch_index[i]);
        if (prefetch_live[i]) begin
            spare = spare | prefetch_onehot[i];
        end
    end
end

// release_valid carries the channel's ready and is applied last
assign release_onehot = release_valid ? release_slot : {ENTRIES{1'b0}};

// ---------------------------------------------------------------------------
// S2 open check
// ---------------------------------------------------------------------------

// An entry hit in the tags is open here only if it is still open after the
// drain's choice. An entry of the S2 lanes before is open unless their
// gather closed its line, since the drain never chooses it.
reg  [ENTRIES-1:0] prev_onehot [0:3];
reg  [5:0]         prev_index  [0:3];
wire [ENTRIES-1:0] open_now;
reg  [3:0]         active;
reg  [ENTRIES-1:0] hit_open    [0:3];
reg  [ENTRIES-1:0] bypass_one  [0:3];
reg  [5:0]         bypass_index [0:3];
reg  [3:0]         bypass_open;
reg  [3:0]         merge;
reg  [3:0]         allocate;
reg  [ENTRIES-1:0] tail_onehot [0:3];
reg  [3:0]         tail_found;
reg  [3:0]         tail_leaving;
reg  [3:0]         blocked_new;

assign open_now = open_q & ~closing;

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        active[i]       = s2_valid & s2_lane_valid[i];
        hit_open[i]     = s2_lane_hit[ENTRIES*i +: ENTRIES] & open_now;
        bypass_one[i]   = {ENTRIES{1'b0}};
        bypass_index[i] = 6'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (s2_lane_bypass_lane[4*i+k]) begin
                bypass_one[i]   = bypass_one[i] | prev_onehot[k];
                bypass_index[i] = bypass_index[i] | prev_index[k];
            end
        end
        bypass_open[i] = s2_lane_bypass[i] & ~s2_lane_gathered[i];
        merge[i]       = active[i] & s2_lane_first[i] & ((|hit_open[i]) | bypass_open[i]);
        allocate[i]    = active[i] & s2_lane_first[i] & ~((|hit_open[i]) | bypass_open[i]);

        // Youngest entry of the line, which a new entry waits behind. The
        // entry of an S2 lane before is never at the channel.
        tail_onehot[i]  = s2_lane_bypass[i] ? bypass_one[i] : (s2_lane_hit[ENTRIES*i +: ENTRIES] & tail_q);
        tail_found[i]   = s2_lane_bypass[i] | (|(s2_lane_hit[ENTRIES*i +: ENTRIES] & tail_q));
        tail_leaving[i] = ~s2_lane_bypass[i] & (|(s2_lane_hit[ENTRIES*i +: ENTRIES] & tail_q & release_slot));
        blocked_new[i]  = tail_found[i] & ~(release_valid & tail_leaving[i]);
    end
end

// ---------------------------------------------------------------------------
// S2 allocation slots
// ---------------------------------------------------------------------------

// New entries come from the head slots in lane order. Each vector below is
// a slot decision applied to the registered slot entries.
reg  [1:0]         rank [0:3];
reg  [2:0]         allocate_count;
reg  [3:0]         slot_used;
reg  [3:0]         slot_blocked;
reg  [3:0]         slot_gathered;
reg  [31:0]        slot_line [0:3];
reg  [ENTRIES-1:0] allocate_vector;
reg  [ENTRIES-1:0] blocked_vector;
reg  [ENTRIES-1:0] gathered_vector;

always @(*) begin
    allocate_count = 3'd0;
    for (i = 0; i < 4; i = i + 1) begin
        rank[i]        = allocate_count[1:0];
        allocate_count = allocate_count + {2'd0, allocate[i]};
    end

    for (k = 0; k < 4; k = k + 1) begin
        slot_used[k]    = (allocate_count > k[2:0]);
        slot_blocked[k]  = 1'b0;
        slot_gathered[k] = 1'b0;
        slot_line[k]     = 32'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (allocate[i] && rank[i] == k[1:0]) begin
                slot_blocked[k]  = slot_blocked[k] | blocked_new[i];
                slot_gathered[k] = slot_gathered[k] | s2_gather_lane_match[i];
                slot_line[k]     = slot_line[k] | s2_lane_line[32*i +: 32];
            end
        end
    end

    allocate_vector = {ENTRIES{1'b0}};
    blocked_vector  = {ENTRIES{1'b0}};
    gathered_vector = {ENTRIES{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
        if (slot_used[k]) begin
            allocate_vector = allocate_vector | prefetch_onehot[k];
        end
        if (slot_blocked[k]) begin
            blocked_vector = blocked_vector | prefetch_onehot[k];
        end
        if (slot_gathered[k]) begin
            gathered_vector = gathered_vector | prefetch_onehot[k];
        end
    end
end

// ---------------------------------------------------------------------------
// S2 lane entries
// ---------------------------------------------------------------------------

reg  [5:0]         own_index   [0:3];
reg  [ENTRIES-1:0] own_onehot  [0:3];
reg  [5:0]         lane_index  [0:3];
reg  [ENTRIES-1:0] lane_onehot [0:3];
reg  [ENTRIES-1:0] link_vector;
reg  [ENTRIES-1:0] link_write;
reg  [5:0]         link_target [0:ENTRIES-1];
reg  [ENTRIES-1:0] pending_set;
reg  [ENTRIES-1:0] gather_bypass_one;
reg  [ENTRIES-1:0] gather_set;

always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
        if (merge[i]) begin
            own_index[i]  = bypass_open[i] ? bypass_index[i] : encode(hit_open[i]);
            own_onehot[i] = hit_open[i] | (bypass_open[i] ? bypass_one[i] : {ENTRIES{1'b0}});
        end else begin
            own_index[i]  = prefetch_index[rank[i]];
            own_onehot[i] = prefetch_onehot[rank[i]];
        end
    end

    // later lanes of a line use the entry of its first lane
    for (i = 0; i < 4; i = i + 1) begin
        lane_index[i]  = own_index[s2_lane_first_index[2*i +: 2]];
        lane_onehot[i] = own_onehot[s2_lane_first_index[2*i +: 2]];
    end

    // The link of a line's tail is written whenever a first lane names the
    // tail. Only an allocation sets has_next, so a write without one is
    // never read.
    link_vector = {ENTRIES{1'b0}};
    link_write  = {ENTRIES{1'b0}};
    pending_set = {ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
        if (allocate[i]) begin
            link_vector = link_vector | tail_onehot[i];
        end
        if (active[i] && s2_lane_first[i]) begin
            link_write = link_write | tail_onehot[i];
        end
        if (active[i] && s2_lane_live[i] && s2_lane_last[i] && s2_lane_rank[2*i +: 2] != 2'd0) begin
            pending_set = pending_set | lane_onehot[i];
        end
    end

    for (k = 0; k < ENTRIES; k = k + 1) begin
        link_target[k] = 6'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (s2_lane_first[i] && tail_onehot[i][k]) begin
                link_target[k] = link_target[k] | own_index[i];
            end
        end
    end

    // Gather: every entry of its line, older lanes of its group included.
    // A lane of the line that merges finds an entry that the gather's own
    // search has found, so only the new entries are added here.
    gather_bypass_one = {ENTRIES{1'b0}};
    for (k = 0; k < 4; k = k + 1) begin
        if (s2_gather_bypass_lane[k]) begin
            gather_bypass_one = gather_bypass_one | prev_onehot[k];
        end
    end
    gather_set = (s2_gather_hit & valid_q) | gathered_vector;
    if (s2_gather_bypass) begin
        gather_set = gather_set | gather_bypass_one;
    end
    if (!(s2_valid && s2_gather_valid)) begin
        gather_set = {ENTRIES{1'b0}};
    end
end

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : entry_out
        assign s2_lane_entry[6*lane +: 6] = lane_index[lane];

        // entries of this S2 group for the bypass of the next
        always @(posedge clk) begin
            if (s2_load) begin
                prev_onehot[lane] <= lane_onehot[lane];
                prev_index[lane]  <= lane_index[lane];
            end
        end
    end
endgenerate

// S2 may also merge into the entries of the last S2 group, which touch holds
reg [ENTRIES-1:0] touch [0:3];
reg [ENTRIES-1:0] fresh;

assign s2_open_candidate = (s2_candidate | touch[0] | touch[1] | touch[2] | touch[3]) & open_now;
assign gather_wait       = gather_set;

// early copy from registered inputs alone, for the drain's choice
assign gather_early = (s2_valid & s2_gather_valid) ?
                      ((s2_gather_hit | gather_bypass_one) & valid_q) :
                      {ENTRIES{1'b0}};

// ---------------------------------------------------------------------------
// Entry flags
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0] unblock_vector;
wire [5:0]         release_next;
wire               release_has_next;

reg  [ENTRIES-1:0] next_bit [0:5];
reg  [5:0]         next_of_release;

always @(*) begin
    for (i = 0; i < 6; i = i + 1) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            next_bit[i][k] = next_q[k][i];
        end
        next_of_release[i] = |(release_slot & next_bit[i]);
    end
end

assign release_next     = next_of_release;
assign release_has_next = |(release_slot & has_next_q);
assign unblock_vector   = (release_valid & release_has_next) ? decode(release_next) : {ENTRIES{1'b0}};

always @(posedge clk) begin
    if (!rst_n) begin
        valid_q    <= {ENTRIES{1'b0}};
        open_q     <= {ENTRIES{1'b0}};
        chosen_q   <= {ENTRIES{1'b0}};
        blocked_q  <= {ENTRIES{1'b0}};
        pending_q  <= {ENTRIES{1'b0}};
        tail_q     <= {ENTRIES{1'b0}};
        has_next_q <= {ENTRIES{1'b0}};
    end else if (entry_update) begin
        valid_q    <= (valid_q & ~release_onehot) | allocate_vector;
        open_q     <= (open_now | allocate_vector) & ~gather_set;
        chosen_q   <= (chosen_q | closing) & ~release_onehot;
        blocked_q  <= (blocked_q & ~unblock_vector & ~allocate_vector) | blocked_vector;
        pending_q  <= (pending_q & ~pending_clear) | pending_set;
        tail_q     <= (tail_q & ~link_vector & ~release_onehot) | allocate_vector;
        has_next_q <= (has_next_q | link_vector) & ~allocate_vector;
    end
end

// ---------------------------------------------------------------------------
// Tags, links and byte masks
// ---------------------------------------------------------------------------

// Entries written by each S3 lane, non-zero in its first step alone. An
// entry allocated in S2 starts its byte mask there.
// Neither needs a reset: S2 is empty from the first reset cycle on, so both
// are clear from the second.
always @(posedge clk) begin
    if (entry_update) begin
        for (i = 0; i < 4; i = i + 1) begin
            touch[i] <= (active[i] && s2_lane_live[i]) ? lane_onehot[i] : {ENTRIES{1'b0}};
        end
        fresh <= allocate_vector;
    end
end

reg [63:0]        mask_set [0:ENTRIES-1];
reg [63:0]        mask_next [0:ENTRIES-1];
reg [ENTRIES-1:0] full_q;

always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
        mask_set[k] = 64'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (touch[i][k]) begin
                mask_set[k] = mask_set[k] | s3_lane_mask_line[64*i +: 64];
            end
        end
        mask_next[k] = (fresh[k] ? 64'd0 : mask_q[64*k +: 64]) | mask_set[k];
    end
end

// Every live head entry takes the line of its slot in each S2 cycle, used
// or not. A head entry is free, so its tag is never read before it is
// allocated, and the write enable stays a register decode.
reg [31:0] spare_line [0:ENTRIES-1];

always @(*) begin
    for (k = 0; k < ENTRIES; k = k + 1) begin
        spare_line[k] = 32'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (prefetch_onehot[i][k]) begin
                spare_line[k] = spare_line[k] | slot_line[i];
            end
        end
    end
end

genvar entry;
generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : table_row
        always @(posedge clk) begin
            if (s2_valid && spare[entry]) begin
                tag_q[32*entry +: 32] <= spare_line[entry];
            end
        end

        always @(posedge clk) begin
            if (s2_valid && link_write[entry]) begin
                next_q[entry] <= link_target[entry];
            end
        end

        // the full flag is the AND of the mask, kept beside it for the drain
        always @(posedge clk) begin
            if (touch[0][entry] | touch[1][entry] | touch[2][entry] | touch[3][entry]) begin
                mask_q[64*entry +: 64] <= mask_next[entry];
                full_q[entry]          <= &mask_next[entry];
            end
        end
    end
endgenerate

// ---------------------------------------------------------------------------
// Age order
// ---------------------------------------------------------------------------

// older[i][j] is stored for i < j only. Every live head entry is made the
// youngest in each S2 cycle that allocates, and head entries among
// themselves go by index. An allocated entry is thereby younger than every
// entry that was valid before it, and entries allocated in one cycle are
// ordered by index. Pairs of entries that are not both valid are never
// read, so the matrix is left alone in the other S2 cycles. A pair without
// a head entry holds through its data rather than its enable, so that the
// whole matrix shares one load enable.
wire age_write;

assign age_write = s2_valid & (|allocate);

genvar row;
genvar col;
generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : age_row
        assign entry_older[ENTRIES*row + row] = 1'b0;
        for (col = row + 1; col < ENTRIES; col = col + 1) begin : age_pair
            reg older_q;
            always @(posedge clk) begin
                if (age_write) begin
                    older_q <= spare[col] | (~spare[row] & older_q);
                end
            end
            assign entry_older[ENTRIES*row + col] = older_q;
            assign entry_older[ENTRIES*col + row] = ~older_q;
        end
    end
endgenerate

// ---------------------------------------------------------------------------
// Free-entry FIFO
// ---------------------------------------------------------------------------

// The slot at the write pointer is outside the FIFO while an entry waits
// for the channel, so the entry is written there before the channel takes
// it and only the pointer waits for the channel's ready.
genvar slot;
generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : free_slot
        localparam [5:0] INDEX = slot;
        always @(posedge clk) begin
            if (!rst_n) begin
                fifo_q[slot] <= INDEX;
            end else if (release_pending && write_pointer == INDEX) begin
                fifo_q[slot] <= release_index;
            end
        end
    end
endgenerate

reg [ENTRIES-1:0] fifo_bit   [0:5];
reg [ENTRIES-1:0] ahead_slot [0:7];
reg [5:0]         ahead      [0:7];
reg [8:1]         holds;

always @(*) begin
    for (i = 0; i < 6; i = i + 1) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            fifo_bit[i][k] = fifo_q[k][i];
        end
    end
    for (k = 0; k < 8; k = k + 1) begin
        ahead_slot[k] = decode(wrap({1'b0, read_pointer} + k[6:0]));
        for (i = 0; i < 6; i = i + 1) begin
            ahead[k][i] = |(ahead_slot[k] & fifo_bit[i]);
        end
    end

    // holds[n]: the FIFO holds at least n entries
    for (k = 1; k <= 8; k = k + 1) begin
        holds[k] = (count_q >= k[6:0]);
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        read_pointer  <= 6'd0;
        write_pointer <= 6'd0;
        count_q       <= ENTRY_COUNT;
        for (k = 0; k < 4; k = k + 1) begin
            prefetch_index[k] <= k[5:0];
            prefetch_live[k]  <= (ENTRY_COUNT > k[6:0]);
        end
    end else if (entry_update) begin
        read_pointer <= wrap({1'b0, read_pointer} + {4'd0, allocate_count});
        if (release_valid) begin
            write_pointer <= wrap({1'b0, write_pointer} + 7'd1);
            count_q       <= count_q + 7'd1 - {4'd0, allocate_count};
        end else begin
            count_q       <= count_q - {4'd0, allocate_count};
        end
        for (k = 0; k < 4; k = k + 1) begin
            prefetch_index[k] <= ahead[allocate_count + k[2:0]];
            prefetch_live[k]  <= holds[{1'b0, allocate_count} + k[3:0] + 4'd1];
        end
    end
end

// ---------------------------------------------------------------------------
// Outputs
// ---------------------------------------------------------------------------

assign entry_valid   = valid_q;
assign entry_chosen  = chosen_q | closing;
assign entry_blocked = blocked_q;
assign entry_pending = pending_q;

// a fresh entry still shows the byte mask of its last use
genvar row_full;
generate
    for (row_full = 0; row_full < ENTRIES; row_full = row_full + 1) begin : fullness
        assign entry_full[row_full] = full_q[row_full] & ~fresh[row_full];
    end
endgenerate
assign entry_tag     = tag_q;
assign entry_mask    = mask_q;
assign free_count    = count_q;

assign busy = (count_q != ENTRY_COUNT);

endmodule
