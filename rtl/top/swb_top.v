// ---------------------------------------------------------------------------
// swb_top.v    Shymkent-SWB scatter writeback unit, top level
// ---------------------------------------------------------------------------

module swb_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [97:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [97:0]  scan_out,

    // LLC writeback port
    input  wire         llc_valid,
    output wire         llc_ready,
    input  wire [33:0]  llc_addr,
    input  wire [6:0]   llc_region,
    input  wire [511:0] llc_data,

    // Channel write ports
    output wire         ch0_valid,
    input  wire         ch0_ready,
    output wire [33:0]  ch0_addr,
    output wire [511:0] ch0_data,
    output wire [63:0]  ch0_mask,
    output wire         ch1_valid,
    input  wire         ch1_ready,
    output wire [33:0]  ch1_addr,
    output wire [511:0] ch1_data,
    output wire [63:0]  ch1_mask,
    output wire         ch2_valid,
    input  wire         ch2_ready,
    output wire [33:0]  ch2_addr,
    output wire [511:0] ch2_data,
    output wire [63:0]  ch2_mask,
    output wire         ch3_valid,
    input  wire         ch3_ready,
    output wire [33:0]  ch3_addr,
    output wire [511:0] ch3_data,
    output wire [63:0]  ch3_mask,

    // Gather port
    input  wire         gather_req_valid,
    output wire         gather_req_ready,
    input  wire [33:0]  gather_req_addr,
    output wire         gather_gnt,

    // AHB-Lite slave
    input  wire         ahb_hsel,
    input  wire [7:0]   ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata
);

    // -----------------------------------------------------------------------
    // Resets and the AHB side
    // -----------------------------------------------------------------------

    wire         core_rst_n;
    wire         core_in_reset;
    wire         ahb_rst_n;
    wire         cmd_req;
    wire [1:0]   cmd_op;
    wire [6:0]   cmd_index;
    wire [127:0] cmd_wdata;
    wire         cmd_ack;
    wire [127:0] cmd_rdata;
    // verilator lint_off UNUSEDSIGNAL
    wire         ahb_busy;
    wire [3:0]   resp_hit;
    // verilator lint_on UNUSEDSIGNAL
    wire         core_cmd_valid;
    wire [1:0]   core_cmd_op;
    wire [6:0]   core_cmd_index;
    wire [127:0] core_cmd_wdata;
    wire         core_cmd_done;
    wire [127:0] core_cmd_rdata;
    wire         core_wake;
    wire         command_rst_n;

    swb_reset_control u_reset_control (
        .clk           (clk),
        .hclk          (hclk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .cmd_req       (cmd_req),
        .cmd_ack       (cmd_ack),
        .core_rst_n    (core_rst_n),
        .core_in_reset (core_in_reset),
        .ahb_rst_n     (ahb_rst_n)
    );

    swb_ahb_slave u_ahb_slave (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_rst_n     (ahb_rst_n),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .core_in_reset (core_in_reset),
        .cmd_ack       (cmd_ack),
        .cmd_rdata     (cmd_rdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .cmd_req       (cmd_req),
        .cmd_op        (cmd_op),
        .cmd_index     (cmd_index),
        .cmd_wdata     (cmd_wdata),
        .ahb_busy      (ahb_busy)
    );

    // The core end of the handshake takes the reset from the register of
    // the core reset state, so that its assertion reaches the handshake's
    // registers at one clk edge.
    assign command_rst_n = ~core_in_reset;

    swb_cmd_core u_cmd_core (
        .clk            (clk),
        .core_rst_n     (command_rst_n),
        .scan_en        (scan_en),
        .cmd_req        (cmd_req),
        .cmd_op         (cmd_op),
        .cmd_index      (cmd_index),
        .cmd_wdata      (cmd_wdata),
        .core_cmd_done  (core_cmd_done),
        .core_cmd_rdata (core_cmd_rdata),
        .core_cmd_valid (core_cmd_valid),
        .core_cmd_op    (core_cmd_op),
        .core_cmd_index (core_cmd_index),
        .core_cmd_wdata (core_cmd_wdata),
        .cmd_ack        (cmd_ack),
        .cmd_rdata      (cmd_rdata),
        .core_wake      (core_wake)
    );

    // -----------------------------------------------------------------------
    // Reset copies
    // -----------------------------------------------------------------------

    // Every top unit and every element queue takes its synchronous reset
    // from a register of its own, placed with it, behind two shared stages.
    // No register behind a handshake port is cleared in the first two
    // cycles after rst_n falls, which leaves the pin's gates on the
    // handshake outputs two cycles to act. The units leave reset together,
    // three cycles after the reset control releases the core reset, in the
    // same cycle as the slices.
    reg         reset_stage_n;
    reg         reset_late_n;
    reg         ingress_rst_n;
    reg         queue_rst_n;
    reg         desc_rst_n;
    reg         addr_rst_n;
    reg         xbar_rst_n;
    reg  [3:0]  element_rst_n;
    reg         gather_rst_n;
    reg         counters_rst_n;

    always @(posedge clk) begin
        reset_stage_n  <= core_rst_n;
        reset_late_n   <= reset_stage_n;
        ingress_rst_n  <= reset_late_n;
        queue_rst_n    <= reset_late_n;
        desc_rst_n     <= reset_late_n;
        addr_rst_n     <= reset_late_n;
        xbar_rst_n     <= reset_late_n;
        element_rst_n  <= {4{reset_late_n}};
        gather_rst_n   <= reset_late_n;
        counters_rst_n <= reset_late_n;
    end

    // Each slice has a reset synchronizer beside it for the asynchronous
    // assertion, which gates the slice's channel valid, and a register that
    // releases it one cycle after the core reset. The slice adds two stages
    // of its own.
    wire [3:0] slice_sync_n;
    reg  [3:0] slice_hold_n;
    wire [3:0] slice_rst_n;

    always @(posedge clk) begin
        slice_hold_n <= {4{core_rst_n}};
    end

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : slice_reset
            swb_reset_sync u_sync (
                .clk         (clk),
                .reset_n_in  (rst_n),
                .reset_n_out (slice_sync_n[copy])
            );

            // Scan: test_mode takes the reset straight from the pin
            assign slice_rst_n[copy] = test_mode ? rst_n : (slice_sync_n[copy] & slice_hold_n[copy]);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // I0: LLC port
    // -----------------------------------------------------------------------

    wire         llc_ready_q;
    wire         llc_accept;
    wire         slot_release;
    wire         traffic_hold;
    wire         line_valid;
    wire [33:0]  line_addr;
    wire [6:0]   line_region;
    wire [511:0] line_data;
    wire [7:0]   line_seq;
    wire [7:0]   line_count;

    llc_ingress u_llc_ingress (
        .clk          (clk),
        .rst_n        (ingress_rst_n),
        .scan_en      (scan_en),
        .llc_valid    (llc_valid),
        .llc_addr     (llc_addr),
        .llc_region   (llc_region),
        .llc_data     (llc_data),
        .ready_q      (llc_ready_q),
        .slot_release (slot_release),
        .traffic_hold (traffic_hold),
        .accept       (llc_accept),
        .line_valid   (line_valid),
        .line_addr    (line_addr),
        .line_region  (line_region),
        .line_data    (line_data),
        .line_seq     (line_seq),
        .line_count   (line_count)
    );

    // -----------------------------------------------------------------------
    // I1, Q0: input queue
    // -----------------------------------------------------------------------

    wire         queue_clk;
    wire         queue_busy;
    wire         select_valid;
    wire [33:0]  select_addr;
    wire [6:0]   select_region;
    wire [7:0]   select_seq;
    wire         meta_pending;
    wire         meta_idle;
    wire         data_issue;
    wire         data_skip;
    wire         data_take;
    wire         data_room;
    wire         data_avail;
    wire [511:0] data_head;
    wire         credit_ok;
    wire         record_room;
    wire         port_claim;

    // The queue keeps a registered copy of the record room. Its gate stays
    // open while the room is out, so that the copy sees the room return
    // before the gate closes; a stale copy held lines off the empty-queue
    // bypass after a drain.
    unit_clock_gate u_queue_gate (
        .clk     (clk),
        .rst_n   (queue_rst_n),
        .scan_en (scan_en),
        .wake    (llc_accept | ~record_room),
        .busy    (queue_busy),
        .gclk    (queue_clk)
    );

    input_queue u_input_queue (
        .clk           (queue_clk),
        .rst_n         (queue_rst_n),
        .line_valid    (line_valid),
        .line_addr     (line_addr),
        .line_region   (line_region),
        .line_data     (line_data),
        .line_seq      (line_seq),
        .credit_ok     (credit_ok),
        .record_room   (record_room),
        .port_claim    (port_claim),
        .select_valid  (select_valid),
        .select_addr   (select_addr),
        .select_region (select_region),
        .select_seq    (select_seq),
        .meta_pending  (meta_pending),
        .meta_idle     (meta_idle),
        .data_issue    (data_issue),
        .data_skip     (data_skip),
        .data_take     (data_take),
        .data_room     (data_room),
        .data_avail    (data_avail),
        .data_head     (data_head),
        .slot_release  (slot_release),
        .busy          (queue_busy)
    );

    // -----------------------------------------------------------------------
    // Q1, Q2: descriptor table
    // -----------------------------------------------------------------------

    wire         desc_clk;
    wire         desc_busy;
    wire         q1_valid;
    wire         q2_valid;
    wire [33:0]  q2_addr;
    wire [7:0]   q2_seq;
    wire [119:0] q2_desc;
    wire         q2_desc_valid;
    wire [33:0]  q2_first;
    wire [5:0]   q2_code;
    wire [31:0]  counter_value;

    unit_clock_gate u_desc_gate (
        .clk     (clk),
        .rst_n   (desc_rst_n),
        .scan_en (scan_en),
        .wake    (llc_accept | meta_pending | core_wake),
        .busy    (desc_busy),
        .gclk    (desc_clk)
    );

    desc_table u_desc_table (
        .clk            (desc_clk),
        .rst_n          (desc_rst_n),
        .select_valid   (select_valid),
        .select_addr    (select_addr),
        .select_region  (select_region),
        .select_seq     (select_seq),
        .meta_idle      (meta_idle),
        .port_claim     (port_claim),
        .traffic_hold   (traffic_hold),
        .q1_valid       (q1_valid),
        .q2_valid       (q2_valid),
        .q2_addr        (q2_addr),
        .q2_seq         (q2_seq),
        .q2_desc        (q2_desc),
        .q2_desc_valid  (q2_desc_valid),
        .q2_first       (q2_first),
        .q2_code        (q2_code),
        .core_cmd_valid (core_cmd_valid),
        .core_cmd_op    (core_cmd_op),
        .core_cmd_index (core_cmd_index),
        .core_cmd_wdata (core_cmd_wdata),
        .core_cmd_done  (core_cmd_done),
        .core_cmd_rdata (core_cmd_rdata),
        .counter_value  (counter_value),
        .busy           (desc_busy)
    );

    // -----------------------------------------------------------------------
    // A0 to A3: address generator
    // -----------------------------------------------------------------------

    wire          addr_clk;
    wire          addr_busy;
    wire          lines_outside;
    wire          lines_invalid;
    wire          x0_valid;
    wire          x0_last;
    wire [7:0]    x0_seq;
    wire [1711:0] x0_lanes;
    wire [63:0]   x0_slice_mask;
    wire [3:0]    x0_slice_any;
    wire          x0_write;
    wire          head_ready;

    unit_clock_gate u_addr_gate (
        .clk     (clk),
        .rst_n   (addr_rst_n),
        .scan_en (scan_en),
        .wake    (q1_valid),
        .busy    (addr_busy),
        .gclk    (addr_clk)
    );

    addr_gen u_addr_gen (
        .clk           (clk),
        .gclk          (addr_clk),
        .rst_n         (addr_rst_n),
        .select_valid  (select_valid),
        .q2_valid      (q2_valid),
        .q2_addr       (q2_addr),
        .q2_seq        (q2_seq),
        .q2_desc       (q2_desc),
        .q2_desc_valid (q2_desc_valid),
        .credit_ok     (credit_ok),
        .lines_outside (lines_outside),
        .lines_invalid (lines_invalid),
        .data_issue    (data_issue),
        .data_skip     (data_skip),
        .data_take     (data_take),
        .data_room     (data_room),
        .data_avail    (data_avail),
        .data_head     (data_head),
        .x0_valid      (x0_valid),
        .x0_last       (x0_last),
        .x0_seq        (x0_seq),
        .x0_lanes      (x0_lanes),
        .x0_slice_mask (x0_slice_mask),
        .x0_slice_any  (x0_slice_any),
        .x0_write      (x0_write),
        .head_ready    (head_ready),
        .busy          (addr_busy)
    );

    // -----------------------------------------------------------------------
    // X0 to X2: crossbar, slice queues and transport stage
    // -----------------------------------------------------------------------

    wire [3:0]    search_valid;
    wire [1:0]    search_id;
    wire [33:0]   search_addr;
    wire [3:0]    gather_return;
    wire [3:0]    lane_credit;
    wire [15:0]   lane_valid;
    wire [559:0]  lane_addr;
    wire [1023:0] lane_data;
    wire [127:0]  lane_mask;
    wire [3:0]    lane_gather_valid;
    wire [135:0]  lane_gather_addr;
    wire [7:0]    lane_gather_id;
    wire [3:0]    slice_wake;
    wire [31:0]   done_seq;
    wire [4:0]    elements_sent;

    xbar u_xbar (
        .clk               (clk),
        .rst_n             (xbar_rst_n),
        .queue_rst_n       (element_rst_n),
        .scan_en           (scan_en),
        .x0_valid          (x0_valid),
        .x0_last           (x0_last),
        .x0_seq            (x0_seq),
        .x0_lanes          (x0_lanes),
        .x0_slice_mask     (x0_slice_mask),
        .x0_slice_any      (x0_slice_any),
        .head_ready        (head_ready),
        .x0_write          (x0_write),
        .search_valid      (search_valid),
        .search_id         (search_id),
        .search_addr       (search_addr),
        .lane_credit       (lane_credit),
        .lane_valid        (lane_valid),
        .lane_addr         (lane_addr),
        .lane_data         (lane_data),
        .lane_mask         (lane_mask),
        .lane_gather_valid (lane_gather_valid),
        .lane_gather_addr  (lane_gather_addr),
        .lane_gather_id    (lane_gather_id),
        .slice_wake        (slice_wake),
        .gather_return     (gather_return),
        .done_seq          (done_seq),
        .elements_sent     (elements_sent)
    );

    // -----------------------------------------------------------------------
    // Gather unit
    // -----------------------------------------------------------------------

    wire       gather_ready_q;
    wire       gather_grant_q;
    wire [3:0] resp_valid;
    wire [7:0] resp_id;

    gather_unit u_gather_unit (
        .clk              (clk),
        .rst_n            (gather_rst_n),
        .scan_en          (scan_en),
        .gather_req_valid (gather_req_valid),
        .ready_q          (gather_ready_q),
        .gather_req_addr  (gather_req_addr),
        .grant_q          (gather_grant_q),
        .line_count       (line_count),
        .check_wake       (q1_valid),
        .check_valid      (q2_valid),
        .check_seq        (q2_seq),
        .check_first      (q2_first),
        .check_code       (q2_code),
        .record_room      (record_room),
        .search_valid     (search_valid),
        .search_id        (search_id),
        .search_addr      (search_addr),
        .gather_return    (gather_return),
        .entry_valid      (lane_gather_valid),
        .entry_id         (lane_gather_id),
        .done_seq         (done_seq),
        .resp_valid       (resp_valid),
        .resp_id          (resp_id)
    );

    // -----------------------------------------------------------------------
    // Slices
    // -----------------------------------------------------------------------

    wire [3:0]    slice_ch_valid;
    wire [3:0]    slice_channel_write;
    wire [3:0]    slice_ch_ready = {ch3_ready, ch2_ready, ch1_ready, ch0_ready};
    wire [127:0]  slice_ch_addr;
    wire [2047:0] slice_ch_data;
    wire [255:0]  slice_ch_mask;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : slices
            swb_slice u_slice (
                .clk               (clk),
                .rst_n             (slice_rst_n[slice]),
                .scan_en           (scan_en),
                .test_mode         (test_mode),
                .scan_in           (scan_in[16*slice +: 16]),
                .scan_out          (scan_out[16*slice +: 16]),
                .slice_id          (slice[1:0]),
                .wake              (slice_wake[slice]),
                .lane_valid        (lane_valid[4*slice +: 4]),
                .lane_addr         (lane_addr[140*slice +: 140]),
                .lane_data         (lane_data[256*slice +: 256]),
                .lane_mask         (lane_mask[32*slice +: 32]),
                .lane_gather_valid (lane_gather_valid[slice]),
                .lane_gather_addr  (lane_gather_addr[34*slice +: 34]),
                .lane_gather_id    (lane_gather_id[2*slice +: 2]),
                .lane_credit       (lane_credit[slice]),
                .gather_resp_valid (resp_valid[slice]),
                .gather_resp_id    (resp_id[2*slice +: 2]),
                .gather_resp_hit   (resp_hit[slice]),
                .channel_write     (slice_channel_write[slice]),
                .ch_valid          (slice_ch_valid[slice]),
                .ch_ready          (slice_ch_ready[slice]),
                .ch_addr           (slice_ch_addr[32*slice +: 32]),
                .ch_data           (slice_ch_data[512*slice +: 512]),
                .ch_mask           (slice_ch_mask[64*slice +: 64])
            );
        end
    endgenerate

    // Top chains are stitched after placement
    assign scan_out[97:64] = 34'd0;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------

    // Each slice reports the lines that its channel took, so the channel
    // ports drive nothing but their slice. A register above each slice
    // takes the pulse across the die.
    reg [3:0] channel_write_q;

    always @(posedge clk) begin
        channel_write_q <= slice_channel_write;
    end

    status_counters u_status_counters (
        .clk            (clk),
        .rst_n          (counters_rst_n),
        .line_accepted  (line_valid),
        .line_outside   (lines_outside),
        .line_invalid   (lines_invalid),
        .elements       (elements_sent),
        .channel_writes (channel_write_q),
        .gather_granted (gather_grant_q),
        .read_index     (core_cmd_index),
        .read_value     (counter_value)
    );

    // -----------------------------------------------------------------------
    // Ports
    // -----------------------------------------------------------------------

    // Handshake outputs fall with the asynchronous assertion of the reset,
    // not at the next clock edge. The registers behind them stay clear until
    // the units leave reset, so the pin itself can gate them. The slices
    // gate their channel valid with their own rst_n pin.
    assign llc_ready        = llc_ready_q & rst_n;
    assign gather_req_ready = gather_ready_q & rst_n;
    assign gather_gnt       = gather_grant_q & rst_n;
    assign ch0_valid        = slice_ch_valid[0];
    assign ch1_valid        = slice_ch_valid[1];
    assign ch2_valid        = slice_ch_valid[2];
    assign ch3_valid        = slice_ch_valid[3];

    assign ch0_addr = {slice_ch_addr[31:0],   2'd0};
    assign ch1_addr = {slice_ch_addr[63:32],  2'd1};
    assign ch2_addr = {slice_ch_addr[95:64],  2'd2};
    assign ch3_addr = {slice_ch_addr[127:96], 2'd3};

    assign ch0_data = slice_ch_data[511:0];
    assign ch1_data = slice_ch_data[1023:512];
    assign ch2_data = slice_ch_data[1535:1024];
    assign ch3_data = slice_ch_data[2047:1536];

    assign ch0_mask = slice_ch_mask[63:0];
    assign ch1_mask = slice_ch_mask[127:64];
    assign ch2_mask = slice_ch_mask[191:128];
    assign ch3_mask = slice_ch_mask[255:192];

endmodule
