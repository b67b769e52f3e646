// ---------------------------------------------------------------------------
// gather_unit.v    Gather port, span records and grant order
// ---------------------------------------------------------------------------

module gather_unit (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Gather port
    input  wire          gather_req_valid,
    output reg           ready_q,
    input  wire [33:0]   gather_req_addr,
    output reg           grant_q,

    // Lines accepted so far, and lines at the descriptor check (Q2)
    input  wire [7:0]    line_count,
    input  wire          check_wake,
    input  wire          check_valid,
    input  wire [7:0]    check_seq,
    input  wire [33:0]   check_first,
    input  wire [5:0]    check_code,
    output reg           record_room,

    // Search bus to the transport registers, and the gather credits back
    output reg  [3:0]    search_valid,
    output reg  [1:0]    search_id,
    output reg  [33:0]   search_addr,
    input  wire [3:0]    gather_return,

    // Reports from the transport stage and the column, answers from the slices
    input  wire [3:0]    entry_valid,
    input  wire [7:0]    entry_id,
    input  wire [31:0]   done_seq,
    input  wire [3:0]    resp_valid,
    input  wire [7:0]    resp_id
);

    // Grant latency without contention, cycle 0 being the acceptance:
    //
    //   cycle  miss in every slice                  line accepted with it
    //   0      port registers load                  port registers load
    //   1      search bus to X2, slot set           descriptor read from I0
    //   2      X2 to the slice (S0)                 descriptor into Q2
    //   3      slice search, entry report west      extent to the west edge
    //   4      slices answer, answers cross west    checked against the slot
    //   5      grant decided, grant_q loads
    //   6      gather_gnt high
    //
    // The record scan of an older line runs in cycles 1 to 4. On a hit the
    // slice answers once its entries are drained; the grant is then high
    // two cycles after the answer.
    localparam RECORDS      = 32;
    localparam RECORD_LIMIT = 8'd20;

    // Sequence numbers are compared modulo 256; the lines in flight past the
    // check are held to fewer than 32, well inside half the range.
    function automatic seq_le;
        input [7:0] older;
        input [7:0] newer;
        reg   [7:0] difference;
        begin
            difference = newer - older;
            seq_le     = (difference < 8'd128);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------

    // Both outcomes of the port are worked out ahead, so that the request
    // pin only picks one.
    wire        accept = gather_req_valid & ready_q;
    reg         port_valid;
    reg  [33:0] port_addr;
    reg  [2:0]  outstanding;
    wire        grant;
    wire [2:0]  outstanding_kept  = outstanding - {2'd0, grant};
    wire [2:0]  outstanding_taken = outstanding_kept + 3'd1;
    wire        room_kept         = (outstanding_kept < 3'd4);
    wire        room_taken        = (outstanding_taken < 3'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid  <= 1'b0;
            ready_q     <= 1'b0;
            grant_q     <= 1'b0;
            outstanding <= 3'd0;
        end else begin
            port_valid  <= accept;
            ready_q     <= accept ? room_taken : room_kept;
            grant_q     <= grant;
            outstanding <= accept ? outstanding_taken : outstanding_kept;
        end
    end

    // Gated by the transfer through a gate beside the pins
    wire port_clk;

    swb_clock_gate #(
        .DRIVE (1)
    ) u_port_gate (
        .clock_in    (clk),
        .enable      (accept),
        .scan_enable (scan_en),
        .clock_out   (port_clk)
    );

    always @(posedge port_clk) begin
        port_addr <= gather_req_addr;
    end

    // -----------------------------------------------------------------------
    // Unit clock
    // -----------------------------------------------------------------------

    reg  unit_busy;
    wire gclk;

    unit_clock_gate u_unit_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .wake    (gather_req_valid | check_wake),
        .busy    (unit_busy),
        .gclk    (gclk)
    );

    // -----------------------------------------------------------------------
    // Inputs from across the die, registered at the west edge
    // -----------------------------------------------------------------------

    reg         line_valid;
    reg  [7:0]  line_seq;
    reg  [33:0] line_first;
    reg  [5:0]  line_code;
    reg  [7:0]  checked_seq;
    reg  [3:0]  entry_q;
    reg  [7:0]  entry_id_q;
    reg  [3:0]  resp_q;
    reg  [7:0]  resp_id_q;
    reg  [7:0]  done_now [0:3];
    reg  [7:0]  done_last [0:3];
    integer     slice;

    always @(posedge gclk) begin
        if (!rst_n) begin
            line_valid  <= 1'b0;
            checked_seq <= 8'd0;
            entry_q     <= 4'd0;
            resp_q      <= 4'd0;
            for (slice = 0; slice < 4; slice = slice + 1) begin
                done_now[slice]  <= 8'd0;
                done_last[slice] <= 8'd0;
            end
        end else begin
            line_valid <= check_valid;
            if (line_valid) begin
                checked_seq <= line_seq;
            end
            entry_q <= entry_valid;
            resp_q  <= resp_valid;
            for (slice = 0; slice < 4; slice = slice + 1) begin
                done_now[slice]  <= done_seq[8*slice +: 8];
                done_last[slice] <= done_now[slice];
            end
        end
    end

    always @(posedge gclk) begin
        line_seq   <= check_seq;
        line_first <= check_first;
        line_code  <= check_code;
        entry_id_q <= entry_id;
        resp_id_q  <= resp_id;
    end

    wire [7:0] checked_next = line_valid ? line_seq : checked_seq;
    wire [4:0] line_index   = line_seq[4:0];

    // -----------------------------------------------------------------------
    // Span records
    // -----------------------------------------------------------------------

    // One record per line that has passed the check, indexed by its sequence
    // number, holding its region's extent. live[s] marks the records whose
    // line may still send elements into slice s.
    reg  [33:0] record_first [0:RECORDS-1];
    reg  [5:0]  record_code  [0:RECORDS-1];
    reg  [7:0]  record_seq   [0:RECORDS-1];
    reg  [31:0] record_valid;
    reg  [31:0] live [0:3];
    reg  [31:0] live_next [0:3];
    wire [31:0] line_onehot = line_valid ? (32'd1 << line_index) : 32'd0;

    always @(posedge gclk) begin
        if (!rst_n) begin
            record_valid <= 32'd0;
        end else begin
            record_valid <= record_valid | line_onehot;
        end
    end

    always @(posedge gclk) begin
        if (line_valid) begin
            record_first[line_index] <= line_first;
            record_code[line_index]  <= line_code;
            record_seq[line_index]   <= line_seq;
        end
    end

    // Lines done in a slice since the last cycle: indices in (last, now]
    reg  [31:0] upto_now;
    reg  [31:0] upto_last;
    reg  [31:0] done_range;
    integer     record;

    always @(*) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            for (record = 0; record < RECORDS; record = record + 1) begin
                upto_now[record]  = (record <= done_now[slice][4:0]);
                upto_last[record] = (record <= done_last[slice][4:0]);
            end
            if (done_now[slice] == done_last[slice]) begin
                done_range = 32'd0;
            end else if (done_now[slice][4:0] > done_last[slice][4:0]) begin
                done_range = upto_now & ~upto_last;
            end else begin
                done_range = upto_now | ~upto_last;
            end
            live_next[slice] = live[slice] & ~done_range | line_onehot;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            for (slice = 0; slice < 4; slice = slice + 1) begin
                live[slice] <= 32'd0;
            end
        end else begin
            for (slice = 0; slice < 4; slice = slice + 1) begin
                live[slice] <= live_next[slice];
            end
        end
    end

    // Hold the descriptor reads back while records are close to reuse
    reg [3:0] slice_room;
    reg [7:0] lag;

    always @(*) begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            lag               = checked_seq - done_now[slice];
            slice_room[slice] = (lag <= RECORD_LIMIT);
        end
    end

    // Each slice's room is registered beside its compare and the four are
    // joined a cycle later, so that the subtraction and the wire to the
    // input queue do not share a cycle. Both flops run on the free clock,
    // so that they settle on the final state when the unit gate closes.
    reg [3:0] slice_room_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_room_q <= 4'hf;
            record_room  <= 1'b1;
        end else begin
            slice_room_q <= slice_room;
            record_room  <= &slice_room_q;
        end
    end

    // -----------------------------------------------------------------------
    // Gather slots
    // -----------------------------------------------------------------------

    reg  [3:0]  slot_busy;
    reg  [33:0] slot_addr [0:3];
    reg  [7:0]  slot_seq [0:3];
    reg  [3:0]  slot_checked;
    reg  [3:0]  slot_scanned;
    reg  [31:0] slot_overlap [0:3];
    reg  [31:0] slot_entry_live [0:3];
    reg  [3:0]  slot_stale;
    reg  [3:0]  slot_answered [0:3];
    reg  [1:0]  head;
    reg  [1:0]  tail;

    wire        allocate = port_valid;

    // Line at the check against every slot and the gather in the port register
    wire [3:0]  line_hit;
    wire        port_line_hit;

    genvar slot_number;
    generate
        for (slot_number = 0; slot_number < 4; slot_number = slot_number + 1) begin : slot_check
            wire extent_hit;

            extent_check u_check (
                .distance (slot_addr[slot_number] - line_first),
                .code     (line_code),
                .hit      (extent_hit)
            );

            assign line_hit[slot_number] = extent_hit & seq_le(line_seq, slot_seq[slot_number]);
        end
    endgenerate

    wire port_extent_hit;

    extent_check u_port_check (
        .distance (port_addr - line_first),
        .code     (line_code),
        .hit      (port_extent_hit)
    );

    assign port_line_hit = port_extent_hit & seq_le(line_seq, line_count);

    // -----------------------------------------------------------------------
    // Record scanner
    // -----------------------------------------------------------------------

    // A new gather is compared with the records of lines that passed the
    // check before it arrived, eleven a cycle over three cycles, each in two
    // steps (distance, then extent), so that the last lands before its first
    // answer can return.
    localparam SCAN_LANES = 11;

    reg  [1:0]  scan_slot;
    reg  [1:0]  scan_chunk;
    wire        scan_new    = allocate & (scan_slot == tail) & ~slot_busy[scan_slot];
    wire        scan_active = scan_new | slot_busy[scan_slot] & ~slot_scanned[scan_slot];
    reg  [33:0] scan_addr_q;
    reg  [7:0]  scan_seq_q;
    wire [33:0] scan_addr   = scan_new ? port_addr : scan_addr_q;
    wire [7:0]  scan_seq    = scan_new ? line_count : scan_seq_q;
    wire [1:0]  scan_after  = scan_slot + 2'd1;

    reg         scan_step;
    reg  [1:0]  scan_step_slot;
    reg  [1:0]  scan_step_chunk;
    reg  [33:0] scan_distance [0:SCAN_LANES-1];
    reg  [5:0]  scan_code [0:SCAN_LANES-1];
    reg  [SCAN_LANES-1:0] scan_eligible;
    reg  [31:0] scan_hits;
    reg  [SCAN_LANES-1:0] scan_hits_lane;

    genvar scan_lane;
    generate
        for (scan_lane = 0; scan_lane < SCAN_LANES; scan_lane = scan_lane + 1) begin : scanner
            localparam FIRST  = scan_lane;
            localparam SECOND = scan_lane + SCAN_LANES;
            localparam THIRD  = (scan_lane + 2 * SCAN_LANES < RECORDS) ? scan_lane + 2 * SCAN_LANES : 0;
            wire [4:0] record_index = (scan_chunk == 2'd0) ? FIRST[4:0] :
                                      (scan_chunk == 2'd1) ? SECOND[4:0] : THIRD[4:0];
            wire       in_table = (scan_chunk != 2'd2) | (scan_lane + 2 * SCAN_LANES < RECORDS);
            wire       present  = in_table & record_valid[record_index] &
                                  ~(line_valid & (line_index == record_index));
            wire       extent_hit;

            // Read only in the step after an active scan cycle
            always @(posedge gclk) begin
                if (scan_active) begin
                    scan_distance[scan_lane] <= scan_addr - record_first[record_index];
                    scan_code[scan_lane]     <= record_code[record_index];
                    scan_eligible[scan_lane] <= present & seq_le(record_seq[record_index], scan_seq);
                end
            end

            extent_check u_check (
                .distance (scan_distance[scan_lane]),
                .code     (scan_code[scan_lane]),
                .hit      (extent_hit)
            );

            always @(*) begin
                scan_hits_lane[scan_lane] = extent_hit & scan_eligible[scan_lane];
            end
        end
    endgenerate

    always @(*) begin
        scan_hits = {21'd0, scan_hits_lane} << ({4'd0, scan_step_chunk} * 6'd11);
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            scan_slot  <= 2'd0;
            scan_chunk <= 2'd0;
            scan_step  <= 1'b0;
        end else begin
            scan_step <= scan_active;
            if (scan_active) begin
                if (scan_chunk == 2'd2) begin
                    scan_chunk <= 2'd0;
                    scan_slot  <= scan_slot + 2'd1;
                end else begin
                    scan_chunk <= scan_chunk + 2'd1;
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (scan_active) begin
            scan_step_slot  <= scan_slot;
            scan_step_chunk <= scan_chunk;
        end
    end

    // The gather that the scanner takes next is copied ahead into the scan
    // registers, from the port register or from its slot.
    always @(posedge gclk) begin
        if (scan_new) begin
            scan_addr_q <= port_addr;
            scan_seq_q  <= line_count;
        end else if (scan_active & (scan_chunk == 2'd2)) begin
            if (allocate & (tail == scan_after)) begin
                scan_addr_q <= port_addr;
                scan_seq_q  <= line_count;
            end else begin
                scan_addr_q <= slot_addr[scan_after];
                scan_seq_q  <= slot_seq[scan_after];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------

    wire [3:0] ready_to_grant;
    wire [3:0] wants_search;
    assign grant = slot_busy[head] & ready_to_grant[head];

    generate
        for (slot_number = 0; slot_number < 4; slot_number = slot_number + 1) begin : slot_state
            wire [1:0] home       = slot_addr[slot_number][1:0];
            wire [3:0] answered;
            wire       settled    = slot_busy[slot_number] & (&answered) &
                                    slot_scanned[slot_number] & slot_checked[slot_number];
            wire       blocked    = (|(slot_overlap[slot_number] & slot_entry_live[slot_number])) |
                                    slot_stale[slot_number];
            wire       still_live = |(slot_overlap[slot_number] & live[home]);

            // An answer counts in the cycle after it arrives, from its input register
            assign answered[0] = slot_answered[slot_number][0] | resp_q[0] & (resp_id_q[1:0] == slot_number);
            assign answered[1] = slot_answered[slot_number][1] | resp_q[1] & (resp_id_q[3:2] == slot_number);
            assign answered[2] = slot_answered[slot_number][2] | resp_q[2] & (resp_id_q[5:4] == slot_number);
            assign answered[3] = slot_answered[slot_number][3] | resp_q[3] & (resp_id_q[7:6] == slot_number);

            assign ready_to_grant[slot_number] = settled & ~blocked;
            assign wants_search[slot_number]   = settled & blocked & ~still_live;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Search bus and gather credits
    // -----------------------------------------------------------------------

    // Each slice has one gather credit for the slot that a search takes in
    // its lane input. A repeated search goes first, to its home slice, when
    // that slice's credit is there. A new gather goes to all four slices,
    // in order of acceptance, once all four credits are there. It leaves
    // from the pin in its acceptance cycle when none waits, and from its
    // slot otherwise.
    // The bus is a set of registers at the west edge, so the wire to the
    // transport registers carries no logic.
    reg  [3:0] gather_credit;
    reg        port_sent;
    reg  [3:0] slot_sent;
    reg  [1:0] send_slot;
    reg  [3:0] repeat_ready;
    reg  [1:0] repeat_pick;
    integer    pick;

    always @(*) begin
        for (pick = 0; pick < 4; pick = pick + 1) begin
            repeat_ready[pick] = wants_search[pick] & gather_credit[slot_addr[pick][1:0]];
        end
        repeat_pick = 2'd0;
        for (pick = 3; pick >= 0; pick = pick - 1) begin
            if (repeat_ready[pick]) begin
                repeat_pick = pick[1:0];
            end
        end
    end

    wire       all_credits   = &gather_credit;
    wire       repeat_send   = |repeat_ready;
    wire       slot_waiting  = slot_busy[send_slot] & ~slot_sent[send_slot];
    wire       port_waiting  = port_valid & ~port_sent;
    wire       waiting_send  = ~repeat_send & all_credits & slot_waiting;
    wire       direct_ready  = ~repeat_send & all_credits & ~slot_waiting & ~port_waiting;
    wire       direct_send   = accept & direct_ready;
    wire [3:0] repeat_home   = 4'b0001 << slot_addr[repeat_pick][1:0];
    wire [3:0] bus_next      = repeat_send ? repeat_home : {4{waiting_send | direct_send}};

    always @(posedge clk) begin
        if (!rst_n) begin
            search_valid  <= 4'd0;
            gather_credit <= 4'hf;
            port_sent     <= 1'b0;
        end else begin
            search_valid  <= bus_next;
            gather_credit <= gather_credit & ~bus_next | gather_return;
            port_sent     <= direct_send;
        end
    end

    // A gather sent from the pin takes the next slot, since none is waiting
    // and the port register is empty
    always @(posedge clk) begin
        if (repeat_send) begin
            search_id   <= repeat_pick;
            search_addr <= slot_addr[repeat_pick];
        end else if (waiting_send) begin
            search_id   <= send_slot;
            search_addr <= slot_addr[send_slot];
        end else if (direct_send) begin
            search_id   <= tail;
            search_addr <= gather_req_addr;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            send_slot <= 2'd0;
        end else if (waiting_send | allocate & port_sent) begin
            send_slot <= send_slot + 2'd1;
        end
    end

    integer    number;
    integer    source;
    reg [31:0] overlap_next [0:3];
    reg [3:0]  stale_next;

    // Overlap: scanner hits, then the line at the check, which replaces an
    // older record at its index
    always @(*) begin
        for (number = 0; number < 4; number = number + 1) begin
            if (allocate & (tail == number[1:0])) begin
                overlap_next[number] = 32'd0;
            end else begin
                overlap_next[number] = slot_overlap[number];
            end
            if (scan_step & (scan_step_slot == number[1:0])) begin
                overlap_next[number] = overlap_next[number] | scan_hits;
            end
            if (line_valid) begin
                if (allocate & (tail == number[1:0])) begin
                    overlap_next[number][line_index] = port_line_hit;
                end else begin
                    overlap_next[number][line_index] = line_hit[number];
                end
            end
        end
    end

    // A line that takes over the index of a noted line that the last search
    // did not cover would erase that note. The older line has passed S2 in
    // every slice by then, so the slot is held for one more search instead,
    // which the first search to enter the home slice from now on settles.
    always @(*) begin
        for (number = 0; number < 4; number = number + 1) begin
            stale_next[number] = slot_stale[number];
            for (source = 0; source < 4; source = source + 1) begin
                if (entry_q[source] & (entry_id_q[2*source +: 2] == number[1:0]) &
                    (slot_addr[number][1:0] == source[1:0])) begin
                    stale_next[number] = 1'b0;
                end
            end
            if (slot_busy[number] & line_valid & slot_overlap[number][line_index] &
                slot_entry_live[number][line_index]) begin
                stale_next[number] = 1'b1;
            end
            if (allocate & (tail == number[1:0])) begin
                stale_next[number] = 1'b0;
            end
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            slot_stale <= 4'd0;
        end else begin
            slot_stale <= stale_next;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            slot_busy <= 4'd0;
            head      <= 2'd0;
            tail      <= 2'd0;
        end else begin
            if (allocate) begin
                slot_busy[tail] <= 1'b1;
                tail            <= tail + 2'd1;
            end
            if (grant) begin
                slot_busy[head] <= 1'b0;
                head            <= head + 2'd1;
            end
        end
    end

    // A free slot's state is never read, and allocation sets it afresh, so
    // each slot loads only while it is busy or being allocated
    wire [3:0] slot_load;

    generate
        for (slot_number = 0; slot_number < 4; slot_number = slot_number + 1) begin : slot_enable
            assign slot_load[slot_number] = slot_busy[slot_number] | (allocate & (tail == slot_number));
        end
    endgenerate

    always @(posedge gclk) begin
        for (number = 0; number < 4; number = number + 1) begin
            if (slot_load[number]) begin
                slot_overlap[number] <= overlap_next[number];

                // Records live when the search entered the home slice
                if (allocate & (tail == number[1:0])) begin
                    slot_entry_live[number] <= 32'hffffffff;
                end else begin
                    slot_entry_live[number] <= slot_entry_live[number] | line_onehot;
                    for (source = 0; source < 4; source = source + 1) begin
                        if (entry_q[source] & (entry_id_q[2*source +: 2] == number[1:0]) &
                            (slot_addr[number][1:0] == source[1:0])) begin
                            slot_entry_live[number] <= live_next[source];
                        end
                    end
                end

                // Answers, cleared for the home slice by a new search there
                if (allocate & (tail == number[1:0])) begin
                    slot_answered[number] <= 4'd0;
                end else begin
                    for (source = 0; source < 4; source = source + 1) begin
                        if (resp_q[source] & (resp_id_q[2*source +: 2] == number[1:0])) begin
                            slot_answered[number][source] <= 1'b1;
                        end
                    end
                    if (repeat_send & (repeat_pick == number[1:0])) begin
                        slot_answered[number][slot_addr[number][1:0]] <= 1'b0;
                    end
                end

                // Check and scan progress
                if (allocate & (tail == number[1:0])) begin
                    slot_sent[number]    <= port_sent;
                    slot_addr[number]    <= port_addr;
                    slot_seq[number]     <= line_count;
                    slot_checked[number] <= seq_le(line_count, checked_next);
                    slot_scanned[number] <= 1'b0;
                end else begin
                    if (seq_le(slot_seq[number], checked_next)) begin
                        slot_checked[number] <= 1'b1;
                    end
                    if (scan_step & (scan_step_slot == number[1:0]) & (scan_step_chunk == 2'd2)) begin
                        slot_scanned[number] <= 1'b1;
                    end
                    if (waiting_send & (send_slot == number[1:0])) begin
                        slot_sent[number] <= 1'b1;
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    always @(posedge gclk) begin
        if (!rst_n) begin
            unit_busy <= 1'b0;
        end else begin
            unit_busy <= (|slot_busy) | port_valid | line_valid | check_valid |
                         (|live[0]) | (|live[1]) | (|live[2]) | (|live[3]);
        end
    end

endmodule
