// ---------------------------------------------------------------------------
// swb_reset_control.v    Core and AHB reset release
// ---------------------------------------------------------------------------

module swb_reset_control (
    input  wire clk,
    input  wire hclk,
    input  wire rst_n,
    input  wire hresetn,
    // verilator lint_off UNUSEDSIGNAL
    input  wire scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire test_mode,
    input  wire cmd_req,
    input  wire cmd_ack,
    output wire core_rst_n,
    output reg  core_in_reset,
    output reg  ahb_rst_n
);

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------

    wire core_sync_n;
    wire request_seen;
    reg  core_hold;

    swb_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (core_sync_n)
    );

    swb_sync2 u_req_sync (
        .clk      (clk),
        .data_in  (cmd_req),
        .data_out (request_seen)
    );

    // The hold flop keeps the core in reset one cycle past the synchronizer
    // and until the AHB request is seen low. Its rise is always masked by the
    // synchronizer output being low already, so the release is glitch free.
    always @(posedge clk) begin
        if (!core_sync_n) begin
            core_hold <= 1'b1;
        end else if (!request_seen) begin
            core_hold <= 1'b0;
        end
    end

    // Scan: test_mode takes the reset straight from the pin
    assign core_rst_n = test_mode ? rst_n : (core_sync_n & ~core_hold);

    always @(posedge clk) begin
        core_in_reset <= ~core_rst_n;
    end

    // -----------------------------------------------------------------------
    // AHB reset
    // -----------------------------------------------------------------------

    wire ahb_sync_n;
    wire ack_seen;
    reg  ahb_hold;

    swb_reset_sync u_ahb_reset_sync (
        .clk         (hclk),
        .reset_n_in  (hresetn),
        .reset_n_out (ahb_sync_n)
    );

    swb_sync2 u_ack_sync (
        .clk      (hclk),
        .data_in  (cmd_ack),
        .data_out (ack_seen)
    );

    always @(posedge hclk) begin
        if (!ahb_sync_n) begin
            ahb_hold <= 1'b1;
        end else if (!ack_seen) begin
            ahb_hold <= 1'b0;
        end
    end

    // The AHB side takes its reset from this register, so that an
    // assertion at any point of an hclk cycle reaches all of its registers
    // at one edge. Scan: test_mode takes the reset straight from the pin.
    always @(posedge hclk) begin
        ahb_rst_n <= test_mode ? hresetn : (ahb_sync_n & ~ahb_hold);
    end

endmodule
