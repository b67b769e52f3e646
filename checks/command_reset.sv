// ---------------------------------------------------------------------------
// command_reset.sv    Proof of the command path under both resets
// ---------------------------------------------------------------------------

// Two copies of the AHB side and the core end of the command handshake,
// wired as in swb_top, see the same inputs. One assertion of a reset, chosen
// freely, reaches copy late one edge after copy early, as if it had come
// just after that edge instead of just before it. A register of the command
// path that differs between the copies after that edge takes the assertion
// there, so an assertion inside its setup window could tear the command.
// Each step of the proof is one edge of both clocks, so the ratio of the
// clocks is not searched.
module swb_command_copy (
    input  logic         clk,
    input  logic         hclk,
    input  logic         rst_n,
    input  logic         hresetn,
    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    input  logic         core_cmd_done,
    input  logic [127:0] core_cmd_rdata
);

    logic         core_rst_n;
    logic         core_in_reset;
    logic         ahb_rst_n;
    logic         command_rst_n;
    logic         cmd_req;
    logic [1:0]   cmd_op;
    logic [6:0]   cmd_index;
    logic [127:0] cmd_wdata;
    logic         cmd_ack;
    logic [127:0] cmd_rdata;

    swb_reset_control u_reset_control (
        .clk           (clk),
        .hclk          (hclk),
        .rst_n         (rst_n),
        .hresetn       (hresetn),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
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
        .scan_en       (1'b0),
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
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .cmd_req       (cmd_req),
        .cmd_op        (cmd_op),
        .cmd_index     (cmd_index),
        .cmd_wdata     (cmd_wdata),
        .ahb_busy      ()
    );

    assign command_rst_n = ~core_in_reset;

    swb_cmd_core u_cmd_core (
        .clk            (clk),
        .core_rst_n     (command_rst_n),
        .scan_en        (1'b0),
        .cmd_req        (cmd_req),
        .cmd_op         (cmd_op),
        .cmd_index      (cmd_index),
        .cmd_wdata      (cmd_wdata),
        .core_cmd_done  (core_cmd_done),
        .core_cmd_rdata (core_cmd_rdata),
        .core_cmd_valid (),
        .core_cmd_op    (),
        .core_cmd_index (),
        .core_cmd_wdata (),
        .cmd_ack        (cmd_ack),
        .cmd_rdata      (cmd_rdata),
        .core_wake      ()
    );

endmodule

module swb_command_reset_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hresetn,
    input  logic         pick_ahb,
    input  logic         pick_core,
    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    input  logic         core_cmd_done,
    input  logic [127:0] core_cmd_rdata
);

    // -----------------------------------------------------------------------
    // Reset history
    // -----------------------------------------------------------------------

    logic       hresetn_before = 1'b1;
    logic       rst_n_before   = 1'b1;
    logic [2:0] ahb_low        = 3'd0;
    logic [2:0] core_low       = 3'd0;

    always @(posedge clk) begin
        hresetn_before <= hresetn;
        rst_n_before   <= rst_n;
        ahb_low        <= hresetn ? 3'd0 : ((ahb_low == 3'd4) ? ahb_low : ahb_low + 3'd1);
        core_low       <= rst_n ? 3'd0 : ((core_low == 3'd4) ? core_low : core_low + 3'd1);
    end

    // Each reset is held for at least four edges
    always @(*) begin
        if (hresetn & ~hresetn_before) begin
            assume (ahb_low == 3'd4);
        end
        if (rst_n & ~rst_n_before) begin
            assume (core_low == 3'd4);
        end
    end

    // -----------------------------------------------------------------------
    // The two copies
    // -----------------------------------------------------------------------

    // A reset is chosen while neither is asserted, and its next assertion
    // reaches copy late one edge late. Every other assertion reaches both
    // copies alike, so they are alike until the chosen one.
    logic armed_ahb  = 1'b0;
    logic armed_core = 1'b0;
    logic used       = 1'b0;

    wire quiet = hresetn & hresetn_before & rst_n & rst_n_before;

    always @(posedge clk) begin
        armed_ahb  <= ~used & (armed_ahb | (pick_ahb & ~armed_core & quiet));
        armed_core <= ~used & (armed_core | (pick_core & ~pick_ahb & ~armed_ahb & quiet));
        used       <= used | (armed_ahb & ~hresetn) | (armed_core & ~rst_n);
    end

    wire ahb_first    = armed_ahb & hresetn_before & ~hresetn;
    wire core_first   = armed_core & rst_n_before & ~rst_n;
    wire late_hresetn = hresetn | ahb_first;
    wire late_rst_n   = rst_n | core_first;

    swb_command_copy early (
        .clk            (clk),
        .hclk           (clk),
        .rst_n          (rst_n),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .core_cmd_done  (core_cmd_done),
        .core_cmd_rdata (core_cmd_rdata)
    );

    swb_command_copy late (
        .clk            (clk),
        .hclk           (clk),
        .rst_n          (late_rst_n),
        .hresetn        (late_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .core_cmd_done  (core_cmd_done),
        .core_cmd_rdata (core_cmd_rdata)
    );

    // The step after the edge at which copy early took the chosen assertion
    logic compare_ahb  = 1'b0;
    logic compare_core = 1'b0;

    always @(posedge clk) begin
        compare_ahb  <= ahb_first;
        compare_core <= core_first;
    end

    // -----------------------------------------------------------------------
    // Properties
    // -----------------------------------------------------------------------

    // Command words before the last edge, and whether a request was open
    // then with no acknowledge seen
    logic         request_open = 1'b0;
    logic [127:0] staging_before;
    logic [1:0]   op_before;
    logic [6:0]   index_before;

    always @(posedge clk) begin
        request_open   <= early.u_ahb_slave.cmd_req & ~early.u_ahb_slave.ack_seen;
        staging_before <= early.u_ahb_slave.staging;
        op_before      <= early.u_ahb_slave.cmd_op;
        index_before   <= early.u_ahb_slave.cmd_index;
    end

    always @(*) begin
        // No register of the AHB command path takes the AHB reset's
        // assertion at the first hclk edge after it
        if (compare_ahb) begin
            assert (early.u_ahb_slave.cmd_req   == late.u_ahb_slave.cmd_req);
            assert (early.u_ahb_slave.cmd_op    == late.u_ahb_slave.cmd_op);
            assert (early.u_ahb_slave.cmd_index == late.u_ahb_slave.cmd_index);
            assert (early.u_ahb_slave.staging   == late.u_ahb_slave.staging);
            assert (early.u_ahb_slave.failed    == late.u_ahb_slave.failed);
            assert (early.u_ahb_slave.orphan    == late.u_ahb_slave.orphan);
        end

        // Nor does a register of the core end take the core reset's
        // assertion at the first clk edge after it
        if (compare_core) begin
            assert (early.u_cmd_core.state          == late.u_cmd_core.state);
            assert (early.u_cmd_core.core_cmd_valid == late.u_cmd_core.core_cmd_valid);
            assert (early.u_cmd_core.cmd_ack        == late.u_cmd_core.cmd_ack);
            assert (early.u_cmd_core.core_wake      == late.u_cmd_core.core_wake);
        end

        // The words that the core domain samples stay as written while a
        // request is open and its acknowledge not yet seen
        if (request_open) begin
            assert (early.u_ahb_slave.staging   == staging_before);
            assert (early.u_ahb_slave.cmd_op    == op_before);
            assert (early.u_ahb_slave.cmd_index == index_before);
        end
    end

endmodule
