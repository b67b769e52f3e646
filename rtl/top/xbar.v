// ---------------------------------------------------------------------------
// xbar.v    Crossbar, slice queues and transport stage
// ---------------------------------------------------------------------------

module xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [3:0]    queue_rst_n,
    input  wire          scan_en,

    // Pass from the address generator (X0)
    input  wire          x0_valid,
    input  wire          x0_last,
    input  wire [7:0]    x0_seq,
    input  wire [1711:0] x0_lanes,
    input  wire [63:0]   x0_slice_mask,
    input  wire [3:0]    x0_slice_any,
    input  wire          head_ready,
    output wire          x0_write,

    // Search bus from the west edge
    input  wire [3:0]    search_valid,
    input  wire [1:0]    search_id,
    input  wire [33:0]   search_addr,

    // Lane ports of the four slices
    input  wire [3:0]    lane_credit,
    output wire [15:0]   lane_valid,
    output wire [559:0]  lane_addr,
    output wire [1023:0] lane_data,
    output wire [127:0]  lane_mask,
    output wire [3:0]    lane_gather_valid,
    output wire [135:0]  lane_gather_addr,
    output wire [7:0]    lane_gather_id,
    output wire [3:0]    slice_wake,

    // Returned gather credits and progress reports
    output wire [3:0]    gather_return,
    output wire [31:0]   done_seq,
    output reg  [4:0]    elements_sent
);

    // -----------------------------------------------------------------------
    // X0 write
    // -----------------------------------------------------------------------

    // Each slice queue takes its part of the pass when it has a free row,
    // on its own; the pass leaves X0 once every part has been taken, and
    // taken remembers the parts already gone. A slice's write enable thus
    // never waits for the room of the others across the die.
    wire [3:0] row_free;
    wire [2:0] slice_sent [0:3];
    reg  [7:0] passed_seq;
    reg  [3:0] taken;
    wire [3:0] write_pending = {4{x0_valid}} & x0_slice_any & ~taken;

    assign x0_write = x0_valid & &(~x0_slice_any | taken | row_free);

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 4'd0;
        end else if (x0_write) begin
            taken <= 4'd0;
        end else begin
            taken <= taken | (write_pending & row_free);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            passed_seq    <= 8'd0;
            elements_sent <= 5'd0;
        end else begin
            if (x0_write & x0_last) begin
                passed_seq <= x0_seq;
            end
            elements_sent <= {2'd0, slice_sent[0]} + {2'd0, slice_sent[1]} +
                             {2'd0, slice_sent[2]} + {2'd0, slice_sent[3]};
        end
    end

    // -----------------------------------------------------------------------
    // Slice queues (X1) and transport registers (X2)
    // -----------------------------------------------------------------------

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : queue
            wire [3:0]   out_valid;
            wire [427:0] out_lanes;
            wire         queue_wake;
            wire         lane_return;

            element_queue u_queue (
                .clk           (clk),
                .rst_n         (queue_rst_n[slice]),
                .scan_en       (scan_en),
                .wake_in       (head_ready | x0_valid),
                .write_pending (write_pending[slice]),
                .write_seq     (x0_seq),
                .write_lanes   (x0_lanes),
                .write_mask    (x0_slice_mask[16*slice +: 16]),
                .passed_seq    (passed_seq),
                .row_free      (row_free[slice]),
                .credit_return (lane_return),
                .out_valid     (out_valid),
                .out_lanes     (out_lanes),
                .wake          (queue_wake),
                .done_seq      (done_seq[8*slice +: 8]),
                .elements_sent (slice_sent[slice])
            );

            transport u_transport (
                .clk               (clk),
                .rst_n             (queue_rst_n[slice]),
                .group_valid       (out_valid),
                .group_lanes       (out_lanes),
                .queue_wake        (queue_wake),
                .search_valid      (search_valid[slice]),
                .search_id         (search_id),
                .search_addr       (search_addr),
                .lane_valid        (lane_valid[4*slice +: 4]),
                .lane_addr         (lane_addr[140*slice +: 140]),
                .lane_data         (lane_data[256*slice +: 256]),
                .lane_mask         (lane_mask[32*slice +: 32]),
                .lane_gather_valid (lane_gather_valid[slice]),
                .lane_gather_addr  (lane_gather_addr[34*slice +: 34]),
                .lane_gather_id    (lane_gather_id[2*slice +: 2]),
                .lane_credit       (lane_credit[slice]),
                .wake              (slice_wake[slice]),
                .lane_return       (lane_return),
                .gather_return     (gather_return[slice])
            );
        end
    endgenerate

endmodule
