// ---------------------------------------------------------------------------
// swb_slice.v    Scatter writeback slice
// ---------------------------------------------------------------------------

module swb_slice #(
    parameter ENTRIES = 20
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire [1:0]   slice_id,
    input  wire         wake,

    input  wire [3:0]   lane_valid,
    input  wire [139:0] lane_addr,
    input  wire [255:0] lane_data,
    input  wire [31:0]  lane_mask,
    input  wire         lane_gather_valid,
    input  wire [33:0]  lane_gather_addr,
    input  wire [1:0]   lane_gather_id,
    output wire         lane_credit,

    output wire         gather_resp_valid,
    output wire [1:0]   gather_resp_id,
    output wire         gather_resp_hit,
    output reg          channel_write,

    output wire         ch_valid,
    input  wire         ch_ready,
    output wire [31:0]  ch_addr,
    output wire [511:0] ch_data,
    output wire [63:0]  ch_mask
);

// Chains are stitched after placement
assign scan_out = 16'd0;

// ---------------------------------------------------------------------------
// Reset stages
// ---------------------------------------------------------------------------

// The slice's logic takes its synchronous reset two registers after the
// rst_n pin, on the free-running clock. The channel valid, gated by the pin
// itself, therefore has two cycles to fall before any register behind it is
// cleared.
reg reset_stage_n;
reg slice_reset_n;

always @(posedge clk) begin
    reset_stage_n <= rst_n;
    slice_reset_n <= reset_stage_n;
end

// ---------------------------------------------------------------------------
// Root clock gate
// ---------------------------------------------------------------------------

wire gated_clock;
wire lane_busy;
wire search_busy;
wire allocate_busy;
wire data_busy;
wire drain_busy;
wire gather_busy;
wire port_busy;

assign port_busy = (|lane_valid) | lane_gather_valid;

swb_slice_clock clock_unit (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .wake        (wake),
    .busy        (port_busy | lane_busy | search_busy | allocate_busy | data_busy | drain_busy | gather_busy),
    .gated_clock (gated_clock)
);

// Entry state enable, formed below the drain
wire entry_update;
wire choosing;

// ---------------------------------------------------------------------------
// S0 lane input
// ---------------------------------------------------------------------------

wire         issue;
wire         group_valid;
wire [3:0]   group_lane_valid;
wire [139:0] group_lane_addr;
wire [255:0] group_lane_data;
wire [31:0]  group_lane_mask;
wire         group_gather_valid;
wire         group_gather_here;
wire [31:0]  group_gather_line;
wire [1:0]   group_gather_id;
wire [159:0] group_key_copy;
wire [63:0]  group_gather_copy;
wire [3:0]   group_first;
wire [7:0]   group_first_index;
wire [2:0]   group_first_count;
wire [3:0]   group_live;
wire [7:0]   group_rank;
wire [3:0]   group_last;
wire [1:0]   group_last_step;
wire [15:0]  group_merge;
wire [3:0]   group_gather_lane_match;
wire         credit;

swb_lane_input lane_unit (
    .clk                (gated_clock),
    .rst_n              (slice_reset_n),
    .slice_id           (slice_id),
    .lane_valid         (lane_valid),
    .lane_addr          (lane_addr),
    .lane_data          (lane_data),
    .lane_mask          (lane_mask),
    .lane_gather_valid  (lane_gather_valid),
    .lane_gather_addr   (lane_gather_addr),
    .lane_gather_id     (lane_gather_id),
    .issue              (issue),
    .group_valid        (group_valid),
    .group_lane_valid   (group_lane_valid),
    .group_lane_addr    (group_lane_addr),
    .group_lane_data    (group_lane_data),
    .group_lane_mask    (group_lane_mask),
    .group_gather_valid (group_gather_valid),
    .group_gather_here  (group_gather_here),
    .group_gather_line  (group_gather_line),
    .group_gather_id    (group_gather_id),
    .group_key_copy     (group_key_copy),
    .group_gather_copy  (group_gather_copy),
    .group_first             (group_first),
    .group_first_index       (group_first_index),
    .group_first_count       (group_first_count),
    .group_live              (group_live),
    .group_rank              (group_rank),
    .group_last              (group_last),
    .group_last_step         (group_last_step),
    .group_merge             (group_merge),
    .group_gather_lane_match (group_gather_lane_match),
    .credit             (credit),
    .busy               (lane_busy)
);

// ---------------------------------------------------------------------------
// S1 search
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0]         entry_valid;
wire [ENTRIES-1:0]         entry_chosen;
wire [ENTRIES-1:0]         entry_blocked;
wire [ENTRIES-1:0]         entry_pending;
wire [ENTRIES-1:0]         entry_full;
wire [ENTRIES*32-1:0]      entry_tag;
wire [ENTRIES*64-1:0]      entry_mask;
wire [ENTRIES*ENTRIES-1:0] entry_older;
wire [6:0]                 free_count;

wire                  search_valid;
wire                  miss_valid;
wire [1:0]            miss_id;
wire                  s2_valid;
wire [3:0]            s2_lane_valid;
wire [127:0]          s2_lane_line;
wire [11:0]           s2_lane_column;
wire [255:0]          s2_lane_data;
wire [31:0]           s2_lane_mask;
wire [3:0]            s2_lane_first;
wire [7:0]            s2_lane_first_index;
wire [3:0]            s2_lane_live;
wire [7:0]            s2_lane_rank;
wire [3:0]            s2_lane_last;
wire [15:0]           s2_lane_merge;
wire [4*ENTRIES-1:0]  s2_lane_hit;
wire [3:0]            s2_lane_bypass;
wire [15:0]           s2_lane_bypass_lane;
wire [3:0]            s2_lane_gathered;
wire [1:0]            s2_last_step;
wire                  s2_gather_valid;
wire [1:0]            s2_gather_id;
wire [ENTRIES-1:0]    s2_gather_hit;
wire                  s2_gather_bypass;
wire [3:0]            s2_gather_bypass_lane;
wire [3:0]            s2_gather_lane_match;
wire [ENTRIES-1:0]    s2_candidate;
wire [23:0]           s2_lane_entry;

swb_combine_search #(
    .ENTRIES (ENTRIES)
) search_unit (
    .clk                    (gated_clock),
    .rst_n                  (slice_reset_n),
    .group_valid            (group_valid),
    .group_lane_valid       (group_lane_valid),
    .group_lane_addr        (group_lane_addr),
    .group_lane_data        (group_lane_data),
    .group_lane_mask        (group_lane_mask),
    .group_gather_valid     (group_gather_valid),
    .group_gather_here      (group_gather_here),
    .group_gather_line      (group_gather_line),
    .group_gather_id        (group_gather_id),
    .group_key_copy         (group_key_copy),
    .group_gather_copy      (group_gather_copy),
    .group_first            (group_first),
    .group_first_index      (group_first_index),
    .group_first_count      (group_first_count),
    .group_live             (group_live),
    .group_rank             (group_rank),
    .group_last             (group_last),
    .group_last_step        (group_last_step),
    .group_merge            (group_merge),
    .group_gather_lane_match (group_gather_lane_match),
    .issue                  (issue),
    .entry_valid            (entry_valid),
    .entry_tag              (entry_tag),
    .free_count             (free_count),
    .search_valid           (search_valid),
    .miss_valid             (miss_valid),
    .miss_id                (miss_id),
    .s2_valid               (s2_valid),
    .s2_lane_valid          (s2_lane_valid),
    .s2_lane_line           (s2_lane_line),
    .s2_lane_column         (s2_lane_column),
    .s2_lane_data           (s2_lane_data),
    .s2_lane_mask           (s2_lane_mask),
    .s2_lane_first          (s2_lane_first),
    .s2_lane_first_index    (s2_lane_first_index),
    .s2_lane_live           (s2_lane_live),
    .s2_lane_rank           (s2_lane_rank),
    .s2_lane_last           (s2_lane_last),
    .s2_lane_merge          (s2_lane_merge),
    .s2_lane_hit            (s2_lane_hit),
    .s2_lane_bypass         (s2_lane_bypass),
    .s2_lane_bypass_lane    (s2_lane_bypass_lane),
    .s2_lane_gathered       (s2_lane_gathered),
    .s2_last_step           (s2_last_step),
    .s2_gather_valid        (s2_gather_valid),
    .s2_gather_id           (s2_gather_id),
    .s2_gather_hit          (s2_gather_hit),
    .s2_gather_bypass       (s2_gather_bypass),
    .s2_gather_bypass_lane  (s2_gather_bypass_lane),
    .s2_gather_lane_match   (s2_gather_lane_match),
    .s2_candidate           (s2_candidate),
    .entry_update           (entry_update),
    .busy                   (search_busy)
);

// ---------------------------------------------------------------------------
// S2 allocate and entry table
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0] s2_open_candidate;
wire [ENTRIES-1:0] gather_wait;
wire [ENTRIES-1:0] gather_early;
wire [255:0]       s3_lane_mask_line;
wire [ENTRIES-1:0] pending_clear;
wire [ENTRIES-1:0] closing;
wire               release_pending;
wire               release_valid;
wire [5:0]         release_index;
wire [ENTRIES-1:0] release_slot;

swb_combine_allocate #(
    .ENTRIES (ENTRIES)
) allocate_unit (
    .clk                    (gated_clock),
    .rst_n                  (slice_reset_n),
    .s2_valid               (s2_valid),
    .s2_load                (group_valid),
    .s2_lane_valid          (s2_lane_valid),
    .s2_lane_line           (s2_lane_line),
    .s2_lane_first          (s2_lane_first),
    .s2_lane_first_index    (s2_lane_first_index),
    .s2_lane_hit            (s2_lane_hit),
    .s2_lane_bypass         (s2_lane_bypass),
    .s2_lane_bypass_lane    (s2_lane_bypass_lane),
    .s2_lane_gathered       (s2_lane_gathered),
    .s2_gather_valid        (s2_gather_valid),
    .s2_gather_hit          (s2_gather_hit),
    .s2_gather_bypass       (s2_gather_bypass),
    .s2_gather_bypass_lane  (s2_gather_bypass_lane),
    .s2_gather_lane_match   (s2_gather_lane_match),
    .s2_lane_entry          (s2_lane_entry),
    .s2_candidate           (s2_candidate),
    .s2_open_candidate      (s2_open_candidate),
    .gather_wait            (gather_wait),
    .gather_early           (gather_early),
    .s2_lane_live           (s2_lane_live),
    .s2_lane_last           (s2_lane_last),
    .s2_lane_rank           (s2_lane_rank),
    .s3_lane_mask_line      (s3_lane_mask_line),
    .pending_clear          (pending_clear),
    .closing                (closing),
    .release_pending        (release_pending),
    .release_valid          (release_valid),
    .release_index          (release_index),
    .release_slot           (release_slot),
    .entry_update           (entry_update),
    .entry_valid            (entry_valid),
    .entry_chosen           (entry_chosen),
    .entry_blocked          (entry_blocked),
    .entry_pending          (entry_pending),
    .entry_full             (entry_full),
    .entry_tag              (entry_tag),
    .entry_mask             (entry_mask),
    .entry_older            (entry_older),
    .free_count             (free_count),
    .busy                   (allocate_busy)
);

// ---------------------------------------------------------------------------
// S3 column writes
// ---------------------------------------------------------------------------

wire [7:0]   write_enable;
wire [47:0]  write_address;
wire [511:0] write_data;
wire [511:0] write_mask;

swb_combine_data #(
    .ENTRIES (ENTRIES)
) data_unit (
    .clk            (gated_clock),
    .rst_n          (slice_reset_n),
    .s2_valid       (s2_valid),
    .s2_lane_live   (s2_lane_live),
    .s2_lane_column (s2_lane_column),
    .s2_lane_rank   (s2_lane_rank),
    .s2_lane_last   (s2_lane_last),
    .s2_lane_merge  (s2_lane_merge),
    .s2_lane_data   (s2_lane_data),
    .s2_lane_mask   (s2_lane_mask),
    .s2_lane_entry  (s2_lane_entry),
    .s2_last_step   (s2_last_step),
    .lane_mask_line (s3_lane_mask_line),
    .pending_clear  (pending_clear),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_mask     (write_mask),
    .busy           (data_busy)
);

// ---------------------------------------------------------------------------
// Column memories
// ---------------------------------------------------------------------------

wire         read_enable;
wire [5:0]   read_address;
wire [511:0] read_data;

genvar column;
generate
    for (column = 0; column < 8; column = column + 1) begin : column_memory
        swb_regfile_64x64 memory (
            .clk           (gated_clock),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data[64*column +: 64]),
            .write_enable  (write_enable[column]),
            .write_address (write_address[6*column +: 6]),
            .write_data    (write_data[64*column +: 64]),
            .write_mask    (write_mask[64*column +: 64])
        );
    end
endgenerate

// ---------------------------------------------------------------------------
// Gather answers
// ---------------------------------------------------------------------------

wire [ENTRIES-1:0] gather_named;
wire               resp_valid;

swb_gather_wait #(
    .ENTRIES (ENTRIES)
) gather_unit (
    .clk           (gated_clock),
    .rst_n         (slice_reset_n),
    .search_valid  (search_valid),
    .miss_valid    (miss_valid),
    .miss_id       (miss_id),
    .hit_valid     (s2_valid & s2_gather_valid),
    .hit_id        (s2_gather_id),
    .hit_wait      (gather_wait),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .named         (gather_named),
    .resp_valid    (resp_valid),
    .resp_id       (gather_resp_id),
    .resp_hit      (gather_resp_hit),
    .busy          (gather_busy)
);

// ---------------------------------------------------------------------------
// D0 to D2 drain
// ---------------------------------------------------------------------------

wire d2_valid;

swb_drain #(
    .ENTRIES (ENTRIES)
) drain_unit (
    .clk             (gated_clock),
    .rst_n           (slice_reset_n),
    .entry_valid     (entry_valid),
    .entry_chosen    (entry_chosen),
    .entry_blocked   (entry_blocked),
    .entry_pending   (entry_pending),
    .entry_full      (entry_full),
    .entry_tag       (entry_tag),
    .entry_mask      (entry_mask),
    .entry_older     (entry_older),
    .s2_candidate    (s2_open_candidate),
    .gather_named    (gather_named | gather_early),
    .free_count      (free_count),
    .element_arrival (s2_valid & (|s2_lane_valid)),
    .entry_update    (entry_update),
    .choosing        (choosing),
    .closing         (closing),
    .release_pending (release_pending),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .release_slot    (release_slot),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .ch_ready        (ch_ready),
    .ch_valid        (d2_valid),
    .ch_addr         (ch_addr),
    .ch_data         (ch_data),
    .ch_mask         (ch_mask),
    .busy            (drain_busy)
);

// ---------------------------------------------------------------------------
// Entry state enable
// ---------------------------------------------------------------------------

// The entry flags, the free-entry FIFO head, the S2 candidates and the
// drain's closing vector share one load enable. They change only from an
// issue to the end of its S3 steps, with a drain choice and the cycle after
// it, while a line waits at the channel and in the cycle after its release,
// and in reset. The release term is the waiting line rather than the
// release itself, so that ch_ready stays off the enable.
reg released;

always @(posedge gated_clock) begin
    released <= release_valid;
end

assign entry_update = ~slice_reset_n | issue | s2_valid | data_busy | choosing | (|closing) |
                      release_pending | released;

// ---------------------------------------------------------------------------
// Handshake outputs
// ---------------------------------------------------------------------------

// The reset pin forces the channel valid low at once, ahead of the next
// clock edge. The spine outputs follow the slice's own reset.
assign ch_valid          = d2_valid & rst_n;
assign gather_resp_valid = resp_valid & slice_reset_n;
assign lane_credit       = credit & slice_reset_n;

// One pulse for each line that the channel takes, for the top's counters.
// It runs on the free clock so that a gated clock cannot hold it high.
always @(posedge clk) begin
    channel_write <= release_valid & slice_reset_n;
end

endmodule
