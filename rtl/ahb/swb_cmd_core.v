// ---------------------------------------------------------------------------
// swb_cmd_core.v    Core-domain end of the command handshake
// ---------------------------------------------------------------------------

module swb_cmd_core (
    input  wire         clk,
    input  wire         core_rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         cmd_req,
    input  wire [1:0]   cmd_op,
    input  wire [6:0]   cmd_index,
    input  wire [127:0] cmd_wdata,
    input  wire         core_cmd_done,
    input  wire [127:0] core_cmd_rdata,
    output reg          core_cmd_valid,
    output reg  [1:0]   core_cmd_op,
    output reg  [6:0]   core_cmd_index,
    output reg  [127:0] core_cmd_wdata,
    output reg          cmd_ack,
    output reg  [127:0] cmd_rdata,
    output reg          core_wake
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_WAKE    = 2'd1;
    localparam [1:0] STATE_COMMAND = 2'd2;
    localparam [1:0] STATE_ACK     = 2'd3;

    // -----------------------------------------------------------------------
    // Request synchronizer
    // -----------------------------------------------------------------------

    wire request_seen;

    swb_sync2 u_req_sync (
        .clk      (clk),
        .data_in  (cmd_req),
        .data_out (request_seen)
    );

    // -----------------------------------------------------------------------
    // Handshake state
    // -----------------------------------------------------------------------

    reg [1:0] state;

    wire take        = (state == STATE_IDLE) & request_seen;
    wire finish      = (state == STATE_COMMAND) & core_cmd_done;
    wire release_ack = (state == STATE_ACK) & ~request_seen;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE:    if (request_seen) state <= STATE_WAKE;
                STATE_WAKE:    state <= STATE_COMMAND;
                STATE_COMMAND: if (core_cmd_done) state <= STATE_ACK;
                default:       if (!request_seen) state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            core_wake      <= 1'b0;
            core_cmd_valid <= 1'b0;
            cmd_ack        <= 1'b0;
        end else begin
            if (take) begin
                core_wake <= 1'b1;
            end else if (finish) begin
                core_wake <= 1'b0;
            end

            if (state == STATE_WAKE) begin
                core_cmd_valid <= 1'b1;
            end else if (finish) begin
                core_cmd_valid <= 1'b0;
            end

            if (finish) begin
                cmd_ack <= 1'b1;
            end else if (release_ack) begin
                cmd_ack <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Command and result registers
    // -----------------------------------------------------------------------

    // The command is sampled in the cycle after the synchronized request is
    // seen, which is at most four clk cycles after it rose on hclk.
    always @(posedge clk) begin
        if (take) begin
            core_cmd_op    <= cmd_op;
            core_cmd_index <= cmd_index;
            core_cmd_wdata <= cmd_wdata;
        end
    end

    // No reset, so the result stays stable for the AHB side even when a core
    // reset clears cmd_ack just after it was sampled high.
    always @(posedge clk) begin
        if (finish) begin
            cmd_rdata <= core_cmd_rdata;
        end
    end

endmodule
