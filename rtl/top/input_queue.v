// ---------------------------------------------------------------------------
// input_queue.v    64-line input queue in nine register files
// ---------------------------------------------------------------------------

module input_queue (
    input  wire         clk,
    input  wire         rst_n,

    // Line from the port registers (I1)
    input  wire         line_valid,
    input  wire [33:0]  line_addr,
    input  wire [6:0]   line_region,
    input  wire [511:0] line_data,
    input  wire [7:0]   line_seq,

    // Head line for the descriptor read (Q0)
    input  wire         credit_ok,
    input  wire         record_room,
    input  wire         port_claim,
    output wire         select_valid,
    output wire [33:0]  select_addr,
    output wire [6:0]   select_region,
    output wire [7:0]   select_seq,
    output wire         meta_pending,
    output wire         meta_idle,

    // Line data for the address generator
    input  wire         data_issue,
    input  wire         data_skip,
    input  wire         data_take,
    output wire         data_room,
    output wire         data_avail,
    output wire [511:0] data_head,
    output wire         slot_release,

    output reg          busy
);

    // -----------------------------------------------------------------------
    // Pointers
    // -----------------------------------------------------------------------

    // Seven bits each, so that 64 lines in the queue are told from none
    reg  [6:0] tail;
    reg  [6:0] meta_pointer;
    reg  [6:0] head;

    wire meta_read;
    wire bypass;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail         <= 7'd0;
            meta_pointer <= 7'd0;
            head         <= 7'd0;
        end else begin
            if (line_valid) begin
                tail <= tail + 7'd1;
            end
            if (meta_read | bypass) begin
                meta_pointer <= meta_pointer + 7'd1;
            end
            if (slot_release) begin
                head <= head + 7'd1;
            end
        end
    end

    assign slot_release = data_issue | data_skip;

    // -----------------------------------------------------------------------
    // Address and region column
    // -----------------------------------------------------------------------

    wire [63:0] meta_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] meta_read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign meta_write_data = {15'd0, line_seq, line_region, line_addr};

    swb_regfile_64x64 u_meta_column (
        .clk           (clk),
        .read_enable   (meta_read),
        .read_address  (meta_pointer[5:0]),
        .read_data     (meta_read_data),
        .write_enable  (line_valid),
        .write_address (tail[5:0]),
        .write_data    (meta_write_data),
        .write_mask    ({64{1'b1}})
    );

    // -----------------------------------------------------------------------
    // Metadata output buffer
    // -----------------------------------------------------------------------

    // Three entries next to the macro hold the reads in flight. A read is
    // issued when two entries are sure to be free, whatever the head does
    // in this cycle, so the column is read every cycle in steady state and
    // the read enable depends on flops alone.
    reg  [48:0] meta_buffer [0:2];
    reg  [1:0]  meta_count;
    reg  [1:0]  meta_write_slot;
    reg  [1:0]  meta_read_slot;
    reg         meta_inflight;
    reg         record_room_q;

    wire        meta_allow;
    wire        take_buffer;
    wire [48:0] buffer_head;

    // The record room comes from the west edge; a second flop here keeps
    // the long wire off the select path.
    always @(posedge clk) begin
        if (!rst_n) begin
            record_room_q <= 1'b1;
        end else begin
            record_room_q <= record_room;
        end
    end

    assign meta_allow  = credit_ok & record_room_q & ~port_claim;
    // Slot 3 does not exist; reading slot 0 there keeps the read free of x
    assign buffer_head = meta_buffer[(meta_read_slot == 2'd3) ? 2'd0 : meta_read_slot];
    assign take_buffer = meta_allow & (meta_count != 2'd0);
    assign bypass      = meta_allow & (meta_count == 2'd0) & ~meta_inflight &
                         (meta_pointer == tail) & line_valid;
    assign meta_read   = (meta_pointer != tail) & ({1'b0, meta_count} + {2'd0, meta_inflight} <= 3'd2);

    function automatic [1:0] next_slot;
        input [1:0] slot;
        begin
            next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            meta_count      <= 2'd0;
            meta_write_slot <= 2'd0;
            meta_read_slot  <= 2'd0;
            meta_inflight   <= 1'b0;
        end else begin
            meta_inflight <= meta_read;
            meta_count    <= meta_count + {1'b0, meta_inflight} - {1'b0, take_buffer};
            if (meta_inflight) begin
                meta_write_slot <= next_slot(meta_write_slot);
            end
            if (take_buffer) begin
                meta_read_slot <= next_slot(meta_read_slot);
            end
        end
    end

    always @(posedge clk) begin
        if (meta_inflight) begin
            meta_buffer[meta_write_slot] <= meta_read_data[48:0];
        end
    end

    // Q0 line: buffer head, or the port registers when nothing is queued
    assign select_valid  = take_buffer | bypass;
    assign select_addr   = take_buffer ? buffer_head[33:0]  : line_addr;
    assign select_region = take_buffer ? buffer_head[40:34] : line_region;
    assign select_seq    = take_buffer ? buffer_head[48:41] : line_seq;

    assign meta_pending = (meta_pointer != tail) | meta_inflight | (meta_count != 2'd0);
    assign meta_idle    = ~line_valid & ~meta_pending;

    // -----------------------------------------------------------------------
    // Data columns
    // -----------------------------------------------------------------------

    wire [511:0] data_read_data;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : data_column
            swb_regfile_64x64 u_column (
                .clk           (clk),
                .read_enable   (data_issue),
                .read_address  (head[5:0]),
                .read_data     (data_read_data[64*column +: 64]),
                .write_enable  (line_valid),
                .write_address (tail[5:0]),
                .write_data    (line_data[64*column +: 64]),
                .write_mask    ({64{1'b1}})
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Data landing buffer
    // -----------------------------------------------------------------------

    // A read may be issued only when its data is sure of a landing entry one
    // cycle later, whatever the address generator takes meanwhile. With
    // three entries that needs flops alone, which keeps the crossbar's stall
    // off the path to the read enables.
    reg  [511:0] landing [0:2];
    reg  [1:0]   landing_count;
    reg  [1:0]   landing_write_slot;
    reg  [1:0]   landing_read_slot;
    reg          data_inflight;

    assign data_room  = ({1'b0, landing_count} + {2'd0, data_inflight} <= 3'd2);
    assign data_avail = (landing_count != 2'd0);
    assign data_head  = landing[(landing_read_slot == 2'd3) ? 2'd0 : landing_read_slot];

    always @(posedge clk) begin
        if (!rst_n) begin
            landing_count      <= 2'd0;
            landing_write_slot <= 2'd0;
            landing_read_slot  <= 2'd0;
            data_inflight      <= 1'b0;
        end else begin
            data_inflight <= data_issue;
            landing_count <= landing_count + {1'b0, data_inflight} - {1'b0, data_take};
            if (data_inflight) begin
                landing_write_slot <= next_slot(landing_write_slot);
            end
            if (data_take) begin
                landing_read_slot <= next_slot(landing_read_slot);
            end
        end
    end

    always @(posedge clk) begin
        if (data_inflight) begin
            landing[landing_write_slot] <= data_read_data;
        end
    end

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= (tail != head) | line_valid | meta_read | data_issue |
                    meta_inflight | data_inflight |
                    (landing_count != 2'd0) | (meta_count != 2'd0);
        end
    end

endmodule
