// ---------------------------------------------------------------------------
// swb_ahb_slave.v    AHB-Lite register slave
// ---------------------------------------------------------------------------

module swb_ahb_slave (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         ahb_hsel,
    input  wire [7:0]   ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]   ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    input  wire         core_in_reset,
    input  wire         cmd_ack,
    input  wire [127:0] cmd_rdata,
    output reg          ahb_hreadyout,
    output reg          ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output reg          cmd_req,
    output reg  [1:0]   cmd_op,
    output reg  [6:0]   cmd_index,
    output wire [127:0] cmd_wdata,
    output wire         ahb_busy
);

    localparam [2:0] SELECT_CMD      = 3'd4;
    localparam [2:0] SELECT_STATUS   = 3'd5;
    localparam [1:0] OP_NONE         = 2'd0;
    localparam [1:0] OP_READ_DESC    = 2'd2;
    localparam [1:0] OP_READ_COUNTER = 2'd3;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    wire ack_seen;
    wire core_reset_seen;

    swb_sync2 u_ack_sync (
        .clk      (hclk),
        .data_in  (cmd_ack),
        .data_out (ack_seen)
    );

    swb_sync2 u_core_reset_sync (
        .clk      (hclk),
        .data_in  (core_in_reset),
        .data_out (core_reset_seen)
    );

    // -----------------------------------------------------------------------
    // Address phase decode
    // -----------------------------------------------------------------------

    reg         read_phase;
    reg         write_phase;
    reg  [2:0]  data_select;
    reg         orphan;
    reg         failed;
    reg  [127:0] staging;

    wire busy = cmd_req | ack_seen;

    wire       addr_phase    = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire [2:0] addr_select   = ahb_haddr[4:2];
    wire       addr_legal    = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
    wire       addr_mapped   = (ahb_haddr[7:5] == 3'b000) & (addr_select <= SELECT_STATUS);
    wire       status_read   = ~ahb_hwrite & (addr_select == SELECT_STATUS);
    wire       staged_write  = ahb_hwrite & (addr_select != SELECT_STATUS);

    // A CMD write in its data phase counts as busy, because STATUS.BUSY only
    // rises at the end of that cycle.
    wire cmd_starting = write_phase & (data_select == SELECT_CMD) & (ahb_hwdata[1:0] != OP_NONE);

    // STATUS stays readable while only the core domain is in reset
    wire addr_error = ~addr_legal
                    | ~addr_mapped
                    | (staged_write & (busy | cmd_starting))
                    | ~ahb_rst_n
                    | (core_reset_seen & ~status_read);

    // -----------------------------------------------------------------------
    // Bus interface
    // -----------------------------------------------------------------------

    // These flops take the raw hresetn as a synchronous reset, so that they
    // are out of reset in the first cycle after hresetn rises while ahb_rst_n
    // is still low. A transfer in that cycle then gets ERROR.
    always @(posedge hclk) begin
        if (!hresetn) begin
            read_phase    <= 1'b0;
            write_phase   <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (!ahb_hreadyout) begin
            read_phase    <= 1'b0;
            write_phase   <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b1;
        end else begin
            read_phase    <= addr_phase & ~addr_error & ~ahb_hwrite;
            write_phase   <= addr_phase & ~addr_error & ahb_hwrite;
            ahb_hreadyout <= ~(addr_phase & addr_error);
            ahb_hresp     <= addr_phase & addr_error;
        end
    end

    always @(posedge hclk) begin
        if (addr_phase) begin
            data_select <= addr_select;
        end
    end

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    reg [31:0] read_word;

    always @* begin
        case (data_select)
            3'd0:          read_word = staging[31:0];
            3'd1:          read_word = staging[63:32];
            3'd2:          read_word = staging[95:64];
            3'd3:          read_word = staging[127:96];
            SELECT_CMD:    read_word = {17'd0, cmd_index, 6'd0, cmd_op};
            SELECT_STATUS: read_word = {29'd0, core_reset_seen, failed, busy};
            default:       read_word = 32'd0;
        endcase
    end

    assign ahb_hrdata = read_phase ? read_word : 32'd0;

    // -----------------------------------------------------------------------
    // Staging words and CMD
    // -----------------------------------------------------------------------

    wire write_enable = write_phase & ahb_rst_n;
    wire cmd_write    = write_enable & (data_select == SELECT_CMD);
    wire result_load  = cmd_req & ack_seen & ~orphan & ahb_rst_n;

    // The reset clears the staging words and CMD only while no request is
    // open, because the core domain may sample them at any time while one
    // is. A request that the reset left open has them cleared when it ends.
    wire data_clear = (~ahb_rst_n | orphan) & ~cmd_req;

    always @(posedge hclk) begin
        if (data_clear) begin
            staging <= 128'd0;
        end else if (result_load && cmd_op == OP_READ_DESC) begin
            staging <= cmd_rdata;
        end else if (result_load && cmd_op == OP_READ_COUNTER) begin
            staging <= {96'd0, cmd_rdata[31:0]};
        end else if (write_enable) begin
            case (data_select)
                3'd0:    staging[31:0]   <= ahb_hwdata;
                3'd1:    staging[63:32]  <= ahb_hwdata;
                3'd2:    staging[95:64]  <= ahb_hwdata;
                3'd3:    staging[127:96] <= ahb_hwdata;
                default: staging         <= staging;
            endcase
        end
    end

    always @(posedge hclk) begin
        if (data_clear) begin
            cmd_op    <= OP_NONE;
            cmd_index <= 7'd0;
        end else if (cmd_write) begin
            cmd_op    <= ahb_hwdata[1:0];
            cmd_index <= ahb_hwdata[14:8];
        end
    end

    assign cmd_wdata = staging;

    // -----------------------------------------------------------------------
    // Command handshake
    // -----------------------------------------------------------------------

    // The request is not reset by ahb_rst_n. A request that the core domain
    // may have taken is kept until it is acknowledged or the core reset is
    // seen, because an acknowledge to a withdrawn request can be a single clk
    // cycle long and missed here. Its result is then dropped as an orphan.
    always @(posedge hclk) begin
        if (cmd_write && ahb_hwdata[1:0] != OP_NONE) begin
            cmd_req <= 1'b1;
        end else if (ack_seen || core_reset_seen) begin
            cmd_req <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (!cmd_req) begin
            orphan <= 1'b0;
        end else if (!ahb_rst_n) begin
            orphan <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (!ahb_rst_n) begin
            failed <= 1'b0;
        end else if (cmd_write) begin
            failed <= 1'b0;
        end else if (cmd_req && !ack_seen && core_reset_seen && !orphan) begin
            failed <= 1'b1;
        end
    end

    assign ahb_busy = busy;

endmodule
