// ---------------------------------------------------------------------------
// swb_drain.v    D0 to D2 entry drain to the channel
// ---------------------------------------------------------------------------

module swb_drain #(
    parameter ENTRIES = 48
) (
    input  wire                       clk,
    input  wire                       rst_n,

    input  wire [ENTRIES-1:0]         entry_valid,
    input  wire [ENTRIES-1:0]         entry_chosen,
    input  wire [ENTRIES-1:0]         entry_blocked,
    input  wire [ENTRIES-1:0]         entry_pending,
    input  wire [ENTRIES-1:0]         entry_full,
    input  wire [ENTRIES*32-1:0]      entry_tag,
    input  wire [ENTRIES*64-1:0]      entry_mask,
    input  wire [ENTRIES*ENTRIES-1:0] entry_older,
    input  wire [ENTRIES-1:0]         s2_candidate,
    input  wire [ENTRIES-1:0]         gather_named,
    input  wire [6:0]                 free_count,
    input  wire                       element_arrival,
    input  wire                       entry_update,

    output wire                       choosing,
    output reg  [ENTRIES-1:0]         closing,
    output wire                       release_pending,
    output wire                       release_valid,
    output wire [5:0]                 release_index,
    output wire [ENTRIES-1:0]         release_slot,

    output wire                       read_enable,
    output wire [5:0]                 read_address,
    input  wire [511:0]               read_data,

    input  wire                       ch_ready,
    output reg                        ch_valid,
    output reg  [31:0]                ch_addr,
    output reg  [511:0]               ch_data,
    output reg  [63:0]                ch_mask,

    output wire                       busy
);

// Occupancy at or above ENTRIES-8 drains the oldest entry, which leaves
// room for two groups of four new lines in flight. Ten idle cycles give
// a channel write at most 16 cycles after the last element reaches the
// lane port.
localparam [6:0] ENTRY_COUNT = ENTRIES;
localparam [6:0] HIGH_WATER  = ENTRIES - 8;
localparam [3:0] IDLE_LIMIT  = 4'd10;

integer i;
integer j;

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

// lowest set bit
function automatic [ENTRIES-1:0] first_set;
    input [ENTRIES-1:0] vector;
    reg   [ENTRIES-1:0] below;
    integer n;
    begin
        below = {ENTRIES{1'b0}};
        for (n = 1; n < ENTRIES; n = n + 1) begin
            below[n] = below[n-1] | vector[n-1];
        end
        first_set = vector & ~below;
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

// ---------------------------------------------------------------------------
// Idle timer
// ---------------------------------------------------------------------------

reg  [3:0] idle;
wire       occupied;
wire       idle_expired;
wire       high_water;

assign occupied     = (free_count != ENTRY_COUNT);
assign idle_expired = (idle == IDLE_LIMIT);
assign high_water   = (ENTRY_COUNT - free_count) >= HIGH_WATER;

always @(posedge clk) begin
    if (!rst_n) begin
        idle <= 4'd0;
    end else if (element_arrival) begin
        idle <= 4'd0;
    end else if (occupied && !idle_expired) begin
        idle <= idle + 4'd1;
    end
end

// ---------------------------------------------------------------------------
// D0 choice
// ---------------------------------------------------------------------------

// An entry is drained only when its row is read after its last column
// write, never while S2 may merge into it, and only as the oldest entry of
// its line.
wire [ENTRIES-1:0] eligible;
wire [ENTRIES-1:0] class_gather;
wire [ENTRIES-1:0] class_full;
wire               aged;
reg  [ENTRIES-1:0] oldest;
wire               gather_found;
wire               urgent;
wire [ENTRIES-1:0] urgent_pick;
wire [ENTRIES-1:0] pick;

assign eligible = entry_valid & ~entry_chosen & ~entry_blocked & ~entry_pending & ~s2_candidate;

assign class_gather = eligible & gather_named;
assign class_full   = eligible & entry_full;
assign aged         = high_water | idle_expired;
assign gather_found = |class_gather;
assign urgent       = gather_found | (|class_full);

// Gather and full entries go in index order, gather entries first. Both
// orders are found at once and the gather class selects. The blocked
// flags already keep the entries of one line in age order.
assign urgent_pick = gather_found ? first_set(class_gather) : first_set(class_full);

// oldest entry for the high-water mark and the idle timer
reg [ENTRIES-1:0] older_than [0:ENTRIES-1];

always @(*) begin
    for (i = 0; i < ENTRIES; i = i + 1) begin
        for (j = 0; j < ENTRIES; j = j + 1) begin
            older_than[i][j] = entry_older[ENTRIES*j + i];
        end
        oldest[i] = eligible[i] & ~(|(eligible & older_than[i]));
    end
end

assign pick = urgent ? urgent_pick : (aged ? oldest : {ENTRIES{1'b0}});

// ---------------------------------------------------------------------------
// D1 read and the held macro output
// ---------------------------------------------------------------------------

// The column macros keep their read data until the next read, so a line
// may wait there while D2 holds the one before it.
reg                d1_valid;
reg  [ENTRIES-1:0] d1_onehot;
wire [5:0]         d1_index;
reg                held_valid;
reg  [ENTRIES-1:0] held_onehot;
reg  [5:0]         held_index;
reg  [5:0]         d2_index;
reg  [ENTRIES-1:0] d2_onehot;
wire               choose_valid;
wire               launch;
wire               d1_load;
wire               take;

assign launch  = d1_valid & (~held_valid | ~ch_valid | ch_ready);
assign d1_load = ~d1_valid | launch;
assign take    = held_valid & (~ch_valid | ch_ready);

assign choose_valid = d1_load & (urgent | (aged & (|eligible)));

always @(posedge clk) begin
    if (!rst_n) begin
        d1_valid   <= 1'b0;
        held_valid <= 1'b0;
        ch_valid   <= 1'b0;
    end else begin
        if (d1_load) begin
            d1_valid <= urgent | (aged & (|eligible));
        end
        held_valid <= launch | (held_valid & ~take);
        ch_valid   <= take | (ch_valid & ~ch_ready);
    end
end

assign choosing = choose_valid;

// The choice of the last cycle also closes its entry, for one cycle. No
// entry is valid from the first reset cycle on, so this is clear from the
// second.
always @(posedge clk) begin
    if (entry_update) begin
        closing <= choose_valid ? pick : {ENTRIES{1'b0}};
    end
end

// The choice is loaded whenever D1 is free, so that the load enable does
// not wait for the choice. Without a choice the register is not valid.
always @(posedge clk) begin
    if (d1_load) begin
        d1_onehot <= pick;
    end
end

assign d1_index = encode(d1_onehot);

always @(posedge clk) begin
    if (launch) begin
        held_onehot <= d1_onehot;
        held_index  <= d1_index;
    end
end

assign read_enable  = launch;
assign read_address = d1_index;

// ---------------------------------------------------------------------------
// D2 line register
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0] tag_bit  [0:31];
wire [ENTRIES-1:0] mask_bit [0:63];
wire [31:0]        held_tag;
wire [63:0]        held_mask;

genvar row;
genvar bit_index;
generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : transpose
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : tag_column
            assign tag_bit[bit_index][row] = entry_tag[32*row + bit_index];
        end
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : mask_column
            assign mask_bit[bit_index][row] = entry_mask[64*row + bit_index];
        end
    end
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : tag_read
        assign held_tag[bit_index] = |(held_onehot & tag_bit[bit_index]);
    end
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : mask_read
        assign held_mask[bit_index] = |(held_onehot & mask_bit[bit_index]);
    end
endgenerate

// bytes outside the mask are sent as zero
always @(posedge clk) begin
    if (take) begin
        ch_addr  <= held_tag;
        ch_mask  <= held_mask;
        d2_index <= held_index;
        d2_onehot <= held_onehot;
        for (i = 0; i < 64; i = i + 1) begin
            ch_data[8*i +: 8] <= read_data[8*i +: 8] & {8{held_mask[i]}};
        end
    end
end

assign release_pending = ch_valid;
assign release_valid   = ch_valid & ch_ready;
assign release_index   = d2_index;
assign release_slot    = d2_onehot;

assign busy = d1_valid | held_valid | ch_valid;

endmodule
