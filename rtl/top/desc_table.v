// ---------------------------------------------------------------------------
// desc_table.v    Region descriptor table and command executor
// ---------------------------------------------------------------------------

module desc_table (
    input  wire         clk,
    input  wire         rst_n,

    // Head line (Q0)
    input  wire         select_valid,
    input  wire [33:0]  select_addr,
    input  wire [6:0]   select_region,
    input  wire [7:0]   select_seq,
    input  wire         meta_idle,
    output reg          port_claim,
    output wire         traffic_hold,

    // Line with its descriptor (Q2)
    output reg          q1_valid,
    output reg          q2_valid,
    output reg  [33:0]  q2_addr,
    output reg  [7:0]   q2_seq,
    output wire [119:0] q2_desc,
    output wire         q2_desc_valid,
    output wire [33:0]  q2_first,
    output reg  [5:0]   q2_code,

    // Commands from the AHB side
    input  wire         core_cmd_valid,
    input  wire [1:0]   core_cmd_op,
    input  wire [6:0]   core_cmd_index,
    input  wire [127:0] core_cmd_wdata,
    output wire         core_cmd_done,
    output reg  [127:0] core_cmd_rdata,
    input  wire [31:0]  counter_value,

    output reg          busy
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DRAIN   = 3'd1;
    localparam [2:0] STATE_WRITE   = 3'd2;
    localparam [2:0] STATE_READ    = 3'd3;
    localparam [2:0] STATE_CAPTURE = 3'd4;
    localparam [2:0] STATE_REPLY   = 3'd5;

    localparam [1:0] OP_NONE  = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ  = 2'd2;

    localparam [5:0] CODE_ZERO   = 6'd0;
    localparam [5:0] CODE_NONE   = 6'd61;
    localparam [5:0] CODE_SINGLE = 6'd62;
    localparam [5:0] CODE_ALL    = 6'd63;

    reg  [2:0] state;

    wire take;
    wire write_cycle;
    wire command_access;

    assign take           = (state == STATE_IDLE) & core_cmd_valid;
    assign write_cycle    = (state == STATE_WRITE);
    assign command_access = write_cycle | (state == STATE_READ);
    assign traffic_hold   = take & (core_cmd_op == OP_WRITE) | (state == STATE_DRAIN) | write_cycle;

    // -----------------------------------------------------------------------
    // Descriptor SRAMs
    // -----------------------------------------------------------------------

    // A command uses the port only in a cycle claimed a cycle ahead, in which
    // no head line is selected.
    wire        sram_enable;
    wire [6:0]  sram_address;
    wire [63:0] low_read_data;
    wire [63:0] high_read_data;

    assign sram_enable  = select_valid | command_access;
    assign sram_address = command_access ? core_cmd_index : select_region;

    swb_ram_128x64 u_low_half (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (write_cycle),
        .address      (sram_address),
        .write_data   (core_cmd_wdata[63:0]),
        .read_data    (low_read_data)
    );

    swb_ram_128x64 u_high_half (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (write_cycle),
        .address      (sram_address),
        .write_data   (core_cmd_wdata[127:64]),
        .read_data    (high_read_data)
    );

    // -----------------------------------------------------------------------
    // Valid bits and region extents
    // -----------------------------------------------------------------------

    // Valid bits live in flops, cleared by the core reset, because the SRAM
    // contents after power-up could read as a valid descriptor.
    reg  [127:0] valid_bits;
    reg  [5:0]   extent [0:127];
    reg  [5:0]   extent_new;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_bits <= 128'd0;
        end else if (write_cycle) begin
            valid_bits[core_cmd_index] <= core_cmd_wdata[120];
        end
    end

    always @(posedge clk) begin
        if (write_cycle) begin
            extent[core_cmd_index] <= extent_new;
        end
    end

    // Extent: bitlength(win_len) + 6 - size_log2 + bitlength(stride) + 1
    reg  [4:0] window_bits;
    reg  [4:0] stride_bits;
    wire [6:0] extent_sum;
    integer    bit_index;

    always @(*) begin
        window_bits = 5'd0;
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
            if (core_cmd_wdata[34 + bit_index]) begin
                window_bits = bit_index[4:0] + 5'd1;
            end
        end
    end

    always @(*) begin
        stride_bits = 5'd0;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
            if (core_cmd_wdata[94 + bit_index]) begin
                stride_bits = bit_index[4:0] + 5'd1;
            end
        end
    end

    assign extent_sum = {2'd0, window_bits} + {2'd0, stride_bits} + 7'd7 - {5'd0, core_cmd_wdata[119:118]};

    always @(posedge clk) begin
        if (take) begin
            extent_new <= (extent_sum > 7'd40) ? 6'd40 : extent_sum[5:0];
        end
    end

    // -----------------------------------------------------------------------
    // Descriptor read pipeline (Q1, Q2)
    // -----------------------------------------------------------------------

    reg  [33:0] q1_addr;
    reg  [6:0]  q1_region;
    reg  [7:0]  q1_seq;
    wire [5:0]  q2_extent;
    reg  [6:0]  q2_group [0:7];
    reg  [2:0]  q2_pick;
    integer     member;
    reg  [63:0] q2_low;
    // Bit 56 holds the enable as written; reads take the valid flop instead
    // verilator lint_off UNUSEDSIGNAL
    reg  [63:0] q2_high;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
            q2_valid <= 1'b0;
        end else begin
            q1_valid <= select_valid;
            q2_valid <= q1_valid;
        end
    end

    always @(posedge clk) begin
        if (select_valid) begin
            q1_addr   <= select_addr;
            q1_region <= select_region;
            q1_seq    <= select_seq;
        end
    end

    // SRAM outputs registered next to the macros; a command read lands here too
    always @(posedge clk) begin
        if (q1_valid | (state == STATE_CAPTURE)) begin
            q2_low  <= low_read_data;
            q2_high <= high_read_data;
        end
    end

    always @(posedge clk) begin
        if (q1_valid) begin
            q2_addr <= q1_addr;
            q2_seq  <= q1_seq;
        end
    end

    // Valid bit and extent are read in two steps: a group of eight in Q1,
    // the member in Q2, which keeps the 128-way select out of one cycle
    wire [6:0] read_index = q1_valid ? q1_region : core_cmd_index;

    always @(posedge clk) begin
        if (q1_valid | (state == STATE_CAPTURE)) begin
            for (member = 0; member < 8; member = member + 1) begin
                q2_group[member] <= {valid_bits[{read_index[6:3], member[2:0]}], extent[{read_index[6:3], member[2:0]}]};
            end
            q2_pick <= read_index[2:0];
        end
    end

    assign q2_desc_valid = q2_group[q2_pick][6];
    assign q2_extent     = q2_group[q2_pick][5:0];

    assign q2_desc  = {q2_high[55:0], q2_low};
    assign q2_first = {q2_high[29:0], q2_low[63:60]};

    // Extent code for the gather check
    // Below 64 bytes the extent reaches the next line only on a carry
    wire extent_carry = ({1'b0, q2_low[59:54]} + (7'd1 << q2_extent[2:0])) > 7'd63;

    always @(*) begin
        if (!q2_desc_valid) begin
            q2_code = CODE_NONE;
        end else if (q2_extent >= 6'd40) begin
            q2_code = CODE_ALL;
        end else if (q2_extent >= 6'd6) begin
            q2_code = q2_extent - 6'd6;
        end else if (extent_carry) begin
            q2_code = CODE_ZERO;
        end else begin
            q2_code = CODE_SINGLE;
        end
    end

    // -----------------------------------------------------------------------
    // Command executor
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            port_claim <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take & (core_cmd_op == OP_WRITE)) begin
                        state <= STATE_DRAIN;
                    end else if (take & (core_cmd_op == OP_READ)) begin
                        state      <= STATE_READ;
                        port_claim <= 1'b1;
                    end
                end
                STATE_DRAIN: begin
                    if (meta_idle) begin
                        state      <= STATE_WRITE;
                        port_claim <= 1'b1;
                    end
                end
                STATE_WRITE: begin
                    state      <= STATE_IDLE;
                    port_claim <= 1'b0;
                end
                STATE_READ: begin
                    state      <= STATE_CAPTURE;
                    port_claim <= 1'b0;
                end
                STATE_CAPTURE: begin
                    state <= STATE_REPLY;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Counter reads and empty commands finish in the cycle they are taken
    assign core_cmd_done = take & (core_cmd_op != OP_WRITE) & (core_cmd_op != OP_READ) |
                           write_cycle | (state == STATE_REPLY);

    always @(*) begin
        if (state == STATE_REPLY) begin
            core_cmd_rdata = {q2_high[63:57], q2_desc_valid, q2_high[55:0], q2_low};
        end else if (take & (core_cmd_op != OP_NONE)) begin
            core_cmd_rdata = {96'd0, counter_value};
        end else begin
            core_cmd_rdata = 128'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Busy
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= select_valid | q1_valid | core_cmd_valid | (state != STATE_IDLE);
        end
    end

endmodule
