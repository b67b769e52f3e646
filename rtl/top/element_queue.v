// ---------------------------------------------------------------------------
// element_queue.v    Element queue and output register of one slice
// ---------------------------------------------------------------------------

module element_queue (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          wake_in,

    // Pass from the address generator (X0)
    input  wire          write_pending,
    input  wire [7:0]    write_seq,
    input  wire [1711:0] write_lanes,
    input  wire [15:0]   write_mask,
    input  wire [7:0]    passed_seq,
    output wire          row_free,

    // Group to the transport register (X1)
    input  wire          credit_return,
    output reg  [3:0]    out_valid,
    output wire [427:0]  out_lanes,
    output wire          wake,

    // Progress reports
    output reg  [7:0]    done_seq,
    output reg  [2:0]    elements_sent
);

    // -----------------------------------------------------------------------
    // Row storage clock
    // -----------------------------------------------------------------------

    reg  [1:0] row_busy;
    wire       gclk;

    unit_clock_gate u_row_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .wake    (wake_in),
        .busy    (|row_busy),
        .gclk    (gclk)
    );

    // -----------------------------------------------------------------------
    // Rows
    // -----------------------------------------------------------------------

    // Two rows of 16 lanes each hold one pass, with the lanes of this slice
    // still to send in row_pending. The rows form a ring of 32 positions, so
    // a group can run on from lane 15 of the head row into the next row.
    // first_lane is the first pending lane of the head row, kept in a flop.
    reg  [1711:0] row_lanes [0:1];
    reg  [15:0]   row_pending [0:1];
    reg  [7:0]    row_seq [0:1];
    reg           head_row;
    reg           write_row;
    reg  [3:0]    first_lane;
    reg           head_will_empty;

    // A row is also free for X0 when the head row is sure to empty in this
    // cycle's group, which keeps a slice at one pass a cycle when each pass
    // leaves a short run for the next group.
    assign row_free = ~&row_busy | head_will_empty;

    // Each queue takes its part of the pass as soon as it has a row
    wire write = write_pending & row_free;

    wire [31:0] ring  = {row_pending[1] & {16{row_busy[1]}}, row_pending[0] & {16{row_busy[0]}}};
    wire [4:0]  start = {head_row, first_lane};

    // Lanes of the group: the run of pending positions from the start
    wire [3:0] run;

    assign run[0] = row_busy[head_row];
    assign run[1] = run[0] & ring[start + 5'd1];
    assign run[2] = run[1] & ring[start + 5'd2];
    assign run[3] = run[2] & ring[start + 5'd3];

    // -----------------------------------------------------------------------
    // Group choice and credits
    // -----------------------------------------------------------------------

    // A run that ends at lane 15 of the only row waits a cycle while a pass
    // for this slice stands in X0, so that it can run on into the next row.
    // Without this, a contiguous region whose base is not line aligned
    // leaves a short group per line and falls to 0.8 lines a cycle.
    reg  [2:0] credits;

    wire run_to_end = (first_lane == 4'd15) & ~run[1] |
                      (first_lane == 4'd14) & run[1] & ~run[2] |
                      (first_lane == 4'd13) & run[2] & ~run[3];
    wire hold       = run_to_end & write_pending & ~row_busy[~head_row] & ~head_will_empty;
    wire has_credit = (credits != 3'd0);
    wire send_lanes = has_credit & run[0] & ~hold;

    // High while the rows hold elements for the slice
    assign wake = |row_busy;

    // Seven of the slice's eight group slots are lane credits, and the
    // eighth belongs to the gather unit. A returned credit comes from the
    // register beside the slice pins and counts here in the cycle it
    // arrives, in the adder and in one gate of the forecast only.
    wire [2:0] credits_kept = credits - {2'd0, send_lanes};
    wire [2:0] credits_next = credits_kept + {2'd0, credit_return};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits       <= 3'd7;
            elements_sent <= 3'd0;
        end else begin
            credits       <= credits_next;
            elements_sent <= send_lanes ? ({2'd0, run[0]} + {2'd0, run[1]} + {2'd0, run[2]} + {2'd0, run[3]}) : 3'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Row update
    // -----------------------------------------------------------------------

    // Everything that follows from the group is worked out for both cases,
    // sent or not, from the flops alone; send_lanes and write only pick.
    reg  [31:0] group_positions;
    integer     group_lane;

    always @(*) begin
        group_positions = 32'd0;
        for (group_lane = 0; group_lane < 4; group_lane = group_lane + 1) begin
            if (run[group_lane]) begin
                group_positions[start + group_lane[4:0]] = 1'b1;
            end
        end
    end

    wire [15:0] pending_sent [0:1];
    wire [1:0]  emptied_if_sent;
    wire [1:0]  written;
    wire [1:0]  emptied;
    wire [1:0]  busy_after;

    assign pending_sent[0]    = row_pending[0] & ~group_positions[15:0];
    assign pending_sent[1]    = row_pending[1] & ~group_positions[31:16];
    assign emptied_if_sent[0] = row_busy[0] & (pending_sent[0] == 16'd0);
    assign emptied_if_sent[1] = row_busy[1] & (pending_sent[1] == 16'd0);
    assign written[0]         = write & ~write_row;
    assign written[1]         = write & write_row;
    assign emptied            = emptied_if_sent & {2{send_lanes}};
    assign busy_after         = row_busy & ~emptied | written;

    // The next row only empties in a run that also empties the head row
    wire head_row_next = head_row ^ (emptied[head_row] & ~emptied[~head_row]);

    always @(posedge gclk) begin
        if (!rst_n) begin
            row_busy  <= 2'b00;
            head_row  <= 1'b0;
            write_row <= 1'b0;
        end else begin
            row_busy <= busy_after;
            head_row <= head_row_next;
            if (write) begin
                write_row <= ~write_row;
            end
        end
    end

    always @(posedge gclk) begin
        if (written[0]) begin
            row_pending[0] <= write_mask;
            row_seq[0]     <= write_seq;
            row_lanes[0]   <= write_lanes;
        end else if (send_lanes) begin
            row_pending[0] <= pending_sent[0];
        end
        if (written[1]) begin
            row_pending[1] <= write_mask;
            row_seq[1]     <= write_seq;
            row_lanes[1]   <= write_lanes;
        end else if (send_lanes) begin
            row_pending[1] <= pending_sent[1];
        end
    end

    // -----------------------------------------------------------------------
    // Head row forecast
    // -----------------------------------------------------------------------

    // For each candidate pending vector: its first lane, whether it is one
    // run of at most four, and whether that run reaches lane 15
    wire [15:0] candidate [0:4];
    wire [3:0]  candidate_first [0:4];
    wire [4:0]  candidate_short;

    assign candidate[0] = row_pending[0];
    assign candidate[1] = row_pending[1];
    assign candidate[2] = pending_sent[0];
    assign candidate[3] = pending_sent[1];
    assign candidate[4] = write_mask;

    genvar vector;
    generate
        for (vector = 0; vector < 5; vector = vector + 1) begin : forecast_vector
            reg  [3:0]  first;
            integer     lane;

            always @(*) begin
                first = 4'd0;
                for (lane = 15; lane >= 0; lane = lane - 1) begin
                    if (candidate[vector][lane]) begin
                        first = lane[3:0];
                    end
                end
            end

            // One run of up to four lanes: a single run start, and no five
            // pending lanes in a row
            wire [15:0] value  = candidate[vector];
            wire [15:0] starts = value & ~{value[14:0], 1'b0};
            wire        single = ((starts & (starts - 16'd1)) == 16'd0);
            wire        five   = |(value & (value >> 1) & (value >> 2) & (value >> 3) & (value >> 4));

            assign candidate_first[vector] = first;
            assign candidate_short[vector] = (value != 16'd0) & single & ~five;
        end
    endgenerate

    // Pick the candidate of each row after this cycle, then the next head
    wire [3:0] next_first [0:1];
    wire [1:0] next_short;
    wire [1:0] next_to_end;

    assign next_first[0]  = written[0] ? candidate_first[4] : send_lanes ? candidate_first[2] : candidate_first[0];
    assign next_first[1]  = written[1] ? candidate_first[4] : send_lanes ? candidate_first[3] : candidate_first[1];
    assign next_short[0]  = written[0] ? candidate_short[4] : send_lanes ? candidate_short[2] : candidate_short[0];
    assign next_short[1]  = written[1] ? candidate_short[4] : send_lanes ? candidate_short[3] : candidate_short[1];
    assign next_to_end[0] = written[0] ? write_mask[15] : send_lanes ? pending_sent[0][15] : row_pending[0][15];
    assign next_to_end[1] = written[1] ? write_mask[15] : send_lanes ? pending_sent[1][15] : row_pending[1][15];

    // The next head row empties for sure when its pending lanes are one run
    // of at most four, a credit is there, and the run either stops short of
    // lane 15 or runs on into a busy row, so that the group is never held.
    wire credit_next = (credits_kept != 3'd0) | credit_return;
    wire forecast    = busy_after[head_row_next] & next_short[head_row_next] & credit_next &
                       (~next_to_end[head_row_next] | busy_after[~head_row_next]);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_will_empty <= 1'b0;
        end else begin
            head_will_empty <= forecast;
        end
    end

    always @(posedge clk) begin
        first_lane <= next_first[head_row_next];
    end

    // -----------------------------------------------------------------------
    // Group read: four banks by position modulo 4, then a rotation
    // -----------------------------------------------------------------------

    // The bank rows and the rotation for the next cycle are registered
    // here from the next start, one copy per bank and per output lane, so
    // that the 107-bit selects start from flops of their own.
    wire [4:0]   start_next = {head_row_next, next_first[head_row_next]};
    reg  [2:0]   bank_index [0:3];
    reg  [1:0]   rotate_select [0:3];
    wire [106:0] bank_out [0:3];
    wire [106:0] group_lane_data [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : read_bank
            wire [3:0] lane = {bank_index[bank][1:0], bank[1:0]};

            always @(posedge clk) begin
                bank_index[bank] <= start_next[4:2] + ((bank < start_next[1:0]) ? 3'd1 : 3'd0);
            end

            assign bank_out[bank] = row_lanes[bank_index[bank][2]][107*lane +: 107];
        end
    endgenerate

    genvar out_lane;
    generate
        for (out_lane = 0; out_lane < 4; out_lane = out_lane + 1) begin : rotate
            always @(posedge clk) begin
                rotate_select[out_lane] <= start_next[1:0] + out_lane[1:0];
            end

            assign group_lane_data[out_lane] = bank_out[rotate_select[out_lane]];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output register (X1)
    // -----------------------------------------------------------------------

    // The lane fields load whenever a group could go; only out_valid says
    // whether one went.
    reg [106:0] out_register [0:3];
    integer     out_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 4'd0;
        end else begin
            out_valid <= run & {4{send_lanes}};
        end
    end

    always @(posedge gclk) begin
        if (run[0] & has_credit) begin
            for (out_index = 0; out_index < 4; out_index = out_index + 1) begin
                out_register[out_index] <= group_lane_data[out_index];
            end
        end
    end

    assign out_lanes = {out_register[3], out_register[2], out_register[1], out_register[0]};

    // -----------------------------------------------------------------------
    // Sent sequence
    // -----------------------------------------------------------------------

    // Every line up to done_local has sent all its elements for this slice.
    // It is worked out from the flops and trails the rows by a cycle, which
    // only delays a gather, never lets one pass an element. The report
    // register after it stands in the column, so that the crossing to the
    // gather unit starts from a flop; a gather on the bus then comes behind
    // every element that the report counts.
    reg [7:0] passed_local;
    reg [7:0] done_local;

    always @(posedge clk) begin
        if (!rst_n) begin
            passed_local <= 8'd0;
            done_local   <= 8'd0;
            done_seq     <= 8'd0;
        end else begin
            passed_local <= passed_seq;
            done_seq     <= done_local;
            if (row_busy[head_row]) begin
                done_local <= row_seq[head_row] - 8'd1;
            end else begin
                done_local <= passed_local;
            end
        end
    end

endmodule
