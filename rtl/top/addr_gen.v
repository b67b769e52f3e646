// ---------------------------------------------------------------------------
// addr_gen.v    Element address generator, 16 lanes
// ---------------------------------------------------------------------------

module addr_gen (
    input  wire          clk,
    input  wire          gclk,
    input  wire          rst_n,

    // Line with its descriptor (Q2)
    input  wire          select_valid,
    input  wire          q2_valid,
    input  wire [33:0]   q2_addr,
    input  wire [7:0]    q2_seq,
    input  wire [119:0]  q2_desc,
    input  wire          q2_desc_valid,
    output wire          credit_ok,
    output reg           lines_outside,
    output reg           lines_invalid,

    // Line data from the input queue
    output wire          data_issue,
    output wire          data_skip,
    output wire          data_take,
    input  wire          data_room,
    input  wire          data_avail,
    input  wire [511:0]  data_head,

    // Pass to the crossbar (X0)
    output reg           x0_valid,
    output reg           x0_last,
    output reg  [7:0]    x0_seq,
    output reg  [1711:0] x0_lanes,
    output reg  [63:0]   x0_slice_mask,
    output reg  [3:0]    x0_slice_any,
    input  wire          x0_write,
    output wire          head_ready,

    output reg           busy
);

    localparam FIFO_DEPTH   = 12;
    localparam CREDIT_LIMIT = 13;
    localparam ENTRY_WIDTH  = 101;

    // -----------------------------------------------------------------------
    // A0: window check
    // -----------------------------------------------------------------------

    wire [33:0] window_base   = q2_desc[33:0];
    wire [19:0] window_length = q2_desc[53:34];
    wire [39:0] dram_base     = q2_desc[93:54];
    wire [23:0] stride        = q2_desc[117:94];
    wire [1:0]  size_log2     = q2_desc[119:118];

    // The offset is taken here and compared with the length in A1, so
    // that the subtraction and the compare do not share a cycle.
    wire [33:0] window_offset = q2_addr - window_base;

    reg         a1_valid;
    reg         a1_invalid;
    reg  [7:0]  a1_seq;
    reg  [33:0] a1_offset;
    reg  [19:0] a1_length;
    reg  [39:0] a1_base;
    reg  [23:0] a1_stride;
    reg  [1:0]  a1_size;

    wire        a1_in_window = (a1_offset[33:20] == 14'd0) & (a1_offset[19:0] < a1_length);

    always @(posedge gclk) begin
        if (!rst_n) begin
            a1_valid      <= 1'b0;
            lines_outside <= 1'b0;
            lines_invalid <= 1'b0;
        end else begin
            a1_valid      <= q2_valid;
            lines_outside <= a1_valid & ~a1_invalid & ~a1_in_window;
            lines_invalid <= a1_valid & a1_invalid;
        end
    end

    always @(posedge gclk) begin
        if (q2_valid) begin
            a1_invalid <= ~q2_desc_valid;
            a1_seq     <= q2_seq;
            a1_offset  <= window_offset;
            a1_length  <= window_length;
            a1_base    <= dram_base;
            a1_stride  <= stride;
            a1_size    <= size_log2;
        end
    end

    // -----------------------------------------------------------------------
    // A1: partial products of offset * stride
    // -----------------------------------------------------------------------

    // Element 0 of the line is offset * 64 / size, so each product is shifted
    // left by 6 - size_log2 on top of its own weight.
    wire [28:0]  product [0:3];
    wire [39:0]  term    [0:3];
    wire [2:0]   element_shift = 3'd6 - {1'b0, a1_size};

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : partial
            assign product[part] = a1_offset[5*part +: 5] * a1_stride;
            assign term[part]    = {11'd0, product[part]} << (5 * part + element_shift);
        end
    endgenerate

    reg         a2_valid;
    reg         a2_drop;
    reg  [7:0]  a2_seq;
    reg  [39:0] a2_term [0:3];
    reg  [39:0] a2_base;
    reg  [23:0] a2_stride;
    reg  [25:0] a2_stride3;
    reg  [1:0]  a2_size;
    integer     term_index;

    always @(posedge gclk) begin
        if (!rst_n) begin
            a2_valid <= 1'b0;
        end else begin
            a2_valid <= a1_valid;
        end
    end

    always @(posedge gclk) begin
        if (a1_valid) begin
            a2_drop    <= a1_invalid | ~a1_in_window;
            a2_seq     <= a1_seq;
            a2_base    <= a1_base;
            a2_stride  <= a1_stride;
            a2_stride3 <= {2'd0, a1_stride} + {1'b0, a1_stride, 1'b0};
            a2_size    <= a1_size;
            for (term_index = 0; term_index < 4; term_index = term_index + 1) begin
                a2_term[term_index] <= term[term_index];
            end
        end
    end

    // -----------------------------------------------------------------------
    // A2: line base = dram_base + e0 * stride
    // -----------------------------------------------------------------------

    wire [39:0] line_base = a2_base + a2_term[0] + a2_term[1] + a2_term[2] + a2_term[3];

    reg                    a3_valid;
    reg [ENTRY_WIDTH-1:0]  a3_entry;

    always @(posedge gclk) begin
        if (!rst_n) begin
            a3_valid <= 1'b0;
        end else begin
            a3_valid <= a2_valid;
        end
    end

    always @(posedge gclk) begin
        if (a2_valid) begin
            a3_entry <= {a2_drop, a2_seq, a2_size, a2_stride3, a2_stride, line_base};
        end
    end

    // -----------------------------------------------------------------------
    // Line FIFO
    // -----------------------------------------------------------------------

    reg [ENTRY_WIDTH-1:0] fifo [0:FIFO_DEPTH-1];
    reg [3:0]             write_pointer;
    reg [3:0]             read_pointer;
    reg [3:0]             issue_pointer;
    reg [3:0]             store_count;
    reg [3:0]             pending_count;

    // Current line (A3)
    reg         line_valid;
    reg         line_issued;
    reg         line_drop;
    reg  [7:0]  line_seq;
    reg  [1:0]  line_size;
    reg  [25:0] line_stride3;
    reg  [23:0] line_stride;
    reg  [39:0] quad_base [0:3];
    reg  [1:0]  pass;
    integer     quad;

    wire        last_pass;
    wire        advance;
    wire        finish;
    wire        load;
    wire        issue_from_line;
    wire        issue_from_store;
    wire        candidate_drop;
    wire        issue_action;
    wire        store_issue;
    wire        load_unissued;

    // The entries at the read and issue pointers are kept in registers,
    // picked a cycle ahead, which keeps the 12-way select off the lane base
    // adders and the read enables of the data columns.
    reg  [ENTRY_WIDTH-1:0] store_head;
    reg                    store_issue_drop;

    assign load             = (~line_valid | finish) & (store_count != 4'd0);
    assign issue_from_line  = line_valid & ~line_issued;
    assign issue_from_store = ~issue_from_line & (pending_count != 4'd0);
    assign candidate_drop   = issue_from_line ? line_drop : store_issue_drop;
    assign issue_action     = (issue_from_line | issue_from_store) & (candidate_drop | data_room);
    assign store_issue      = issue_from_store & issue_action;
    assign load_unissued    = load & (pending_count == store_count);

    assign data_issue = issue_action & ~candidate_drop;
    assign data_skip  = issue_action & candidate_drop;

    function automatic [3:0] next_index;
        input [3:0] index;
        begin
            next_index = (index == FIFO_DEPTH - 1) ? 4'd0 : index + 4'd1;
        end
    endfunction

    // Pointers never pass the last entry; reading entry 0 above it keeps
    // the read free of x
    function automatic [3:0] in_range;
        input [3:0] index;
        begin
            in_range = (index < FIFO_DEPTH) ? index : 4'd0;
        end
    endfunction

    always @(posedge gclk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            issue_pointer <= 4'd0;
            store_count   <= 4'd0;
            pending_count <= 4'd0;
        end else begin
            if (a3_valid) begin
                write_pointer <= next_index(write_pointer);
            end
            if (load) begin
                read_pointer <= next_index(read_pointer);
            end
            if (store_issue | load_unissued) begin
                issue_pointer <= next_index(issue_pointer);
            end
            store_count   <= store_count + {3'd0, a3_valid} - {3'd0, load};
            pending_count <= pending_count + {3'd0, a3_valid} - {3'd0, store_issue | load_unissued};
        end
    end

    always @(posedge gclk) begin
        if (a3_valid) begin
            fifo[write_pointer] <= a3_entry;
        end
    end

    wire [3:0] read_pointer_next  = load ? next_index(read_pointer) : read_pointer;
    wire [3:0] issue_pointer_next = (store_issue | load_unissued) ? next_index(issue_pointer) : issue_pointer;

    always @(posedge gclk) begin
        if (a3_valid & (write_pointer == read_pointer_next)) begin
            store_head <= a3_entry;
        end else begin
            store_head <= fifo[in_range(read_pointer_next)];
        end
        if (a3_valid & (write_pointer == issue_pointer_next)) begin
            store_issue_drop <= a3_entry[ENTRY_WIDTH-1];
        end else begin
            store_issue_drop <= fifo[in_range(issue_pointer_next)][ENTRY_WIDTH-1];
        end
    end

    // Credits count every line from its descriptor read to the end of A3,
    // so the FIFO can always take what the pipeline holds.
    reg  [3:0] credits_used;

    assign credit_ok = (credits_used < CREDIT_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_used <= 4'd0;
        end else begin
            credits_used <= credits_used + {3'd0, select_valid} - {3'd0, finish};
        end
    end

    // -----------------------------------------------------------------------
    // A3: passes
    // -----------------------------------------------------------------------

    wire x0_free = ~x0_valid | x0_write;

    assign head_ready = line_valid & line_issued & (line_drop | data_avail);
    assign advance    = head_ready & x0_free;
    assign last_pass  = line_drop | (line_size == 2'd3) | (line_size == 2'd2) |
                        (line_size == 2'd1) & pass[0] | (line_size == 2'd0) & (pass == 2'd3);
    assign finish     = advance & last_pass;
    assign data_take  = finish & ~line_drop;

    always @(posedge gclk) begin
        if (!rst_n) begin
            line_valid  <= 1'b0;
            line_issued <= 1'b0;
        end else begin
            if (load) begin
                line_valid  <= 1'b1;
                line_issued <= ~load_unissued | store_issue;
            end else begin
                if (finish) begin
                    line_valid <= 1'b0;
                end
                if (issue_from_line & issue_action) begin
                    line_issued <= 1'b1;
                end
            end
        end
    end

    // Each group of four lanes has its own base, line base plus 4a times
    // the stride, so that a lane address is a sum of two terms.
    wire [39:0] head_stride  = {16'd0, store_head[63:40]};
    wire [39:0] head_stride3 = {14'd0, store_head[89:64]};
    wire [39:0] head_offset [0:3];

    assign head_offset[0] = 40'd0;
    assign head_offset[1] = head_stride << 2;
    assign head_offset[2] = head_stride << 3;
    assign head_offset[3] = head_stride3 << 2;

    always @(posedge gclk) begin
        if (load) begin
            line_drop    <= store_head[100];
            line_seq     <= store_head[99:92];
            line_size    <= store_head[91:90];
            line_stride3 <= store_head[89:64];
            line_stride  <= store_head[63:40];
            pass         <= 2'd0;
            for (quad = 0; quad < 4; quad = quad + 1) begin
                quad_base[quad] <= store_head[39:0] + head_offset[quad];
            end
        end else if (advance) begin
            pass <= pass + 2'd1;
            for (quad = 0; quad < 4; quad = quad + 1) begin
                quad_base[quad] <= quad_base[quad] + {12'd0, line_stride, 4'd0};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Lane addresses, data and masks
    // -----------------------------------------------------------------------

    // Lane i = 4a + b adds b * stride, a shifted stride or three times the
    // stride, to the base of its group.
    wire [39:0] stride_wide  = {16'd0, line_stride};
    wire [39:0] stride3_wide = {14'd0, line_stride3};
    wire [39:0] low_term [0:3];

    assign low_term[0] = 40'd0;
    assign low_term[1] = stride_wide;
    assign low_term[2] = stride_wide << 1;
    assign low_term[3] = stride3_wide;

    wire [1711:0] lanes_next;
    wire [63:0]   slice_mask_next;

    // The element size and pass are held once more for each group of four
    // lanes, and each copy selects only the 428 bits of its own lanes. The
    // copies carry keep, so that synthesis does not merge them back into
    // one net over the whole generator. line_size and pass above stay for
    // the pass count.
    genvar group;
    genvar member;
    genvar slice;
    generate
        for (group = 0; group < 4; group = group + 1) begin : lane_group
            (* keep *) reg [1:0] size_copy;
            (* keep *) reg [1:0] pass_copy;

            always @(posedge gclk) begin
                if (load) begin
                    size_copy <= store_head[91:90];
                    pass_copy <= 2'd0;
                end else if (advance) begin
                    pass_copy <= pass_copy + 2'd1;
                end
            end

            wire [3:0]   size_bytes   = 4'd1 << size_copy;
            wire [255:0] half_line    = pass_copy[0] ? data_head[511:256] : data_head[255:0];
            wire [127:0] quarter_line = data_head[128*pass_copy +: 128];

            for (member = 0; member < 4; member = member + 1) begin : lane
                localparam INDEX = 4 * group + member;

                wire [39:0] address = quad_base[group] + low_term[member];
                wire        valid   = ~line_drop & ((size_copy != 2'd3) | (INDEX < 8));
                wire [7:0]  mask    = ((8'd1 << size_bytes) - 8'd1) << address[2:0];
                reg  [63:0] data;

                always @(*) begin
                    case (size_copy)
                        2'd3:    data = data_head[64*(INDEX % 8) +: 64];
                        2'd2:    data = {2{data_head[32*INDEX +: 32]}};
                        2'd1:    data = {4{half_line[16*INDEX +: 16]}};
                        default: data = {8{quarter_line[8*INDEX +: 8]}};
                    endcase
                end

                assign lanes_next[107*INDEX +: 107] = {data, mask, address[5:3], address[39:8]};

                for (slice = 0; slice < 4; slice = slice + 1) begin : target
                    assign slice_mask_next[16*slice + INDEX] = valid & (address[7:6] == slice);
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // X0 register
    // -----------------------------------------------------------------------

    always @(posedge gclk) begin
        if (!rst_n) begin
            x0_valid <= 1'b0;
        end else begin
            x0_valid <= advance | (x0_valid & ~x0_write);
        end
    end

    always @(posedge gclk) begin
        if (advance) begin
            x0_last       <= last_pass;
            x0_seq        <= line_seq;
            x0_lanes      <= lanes_next;
            x0_slice_mask <= slice_mask_next;
            x0_slice_any[0] <= |slice_mask_next[15:0];
            x0_slice_any[1] <= |slice_mask_next[31:16];
            x0_slice_any[2] <= |slice_mask_next[47:32];
            x0_slice_any[3] <= |slice_mask_next[63:48];
        end
    end

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    always @(posedge gclk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= q2_valid | a1_valid | a2_valid | a3_valid | (store_count != 4'd0) |
                    line_valid | x0_valid;
        end
    end

endmodule
