// ---------------------------------------------------------------------------
// llc_ingress.v    LLC writeback port registers and queue credits
// ---------------------------------------------------------------------------

module llc_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         llc_valid,
    input  wire [33:0]  llc_addr,
    input  wire [6:0]   llc_region,
    input  wire [511:0] llc_data,
    output reg          ready_q,

    input  wire         slot_release,
    input  wire         traffic_hold,

    output wire         accept,
    output reg          line_valid,
    output reg  [33:0]  line_addr,
    output reg  [6:0]   line_region,
    output reg  [511:0] line_data,
    output reg  [7:0]   line_seq,
    output reg  [7:0]   line_count
);

    localparam QUEUE_LINES = 64;

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    // Occupancy counts the line in the port registers and every queue slot
    // not yet released, so a line accepted in any cycle has a slot.
    // Both outcomes of the port are worked out ahead, so that llc_valid
    // only picks one.
    reg  [6:0] occupancy;
    wire [6:0] occupancy_kept  = occupancy - {6'd0, slot_release};
    wire [6:0] occupancy_taken = occupancy_kept + 7'd1;
    wire [6:0] occupancy_next  = accept ? occupancy_taken : occupancy_kept;
    wire       room_kept       = (occupancy_kept < QUEUE_LINES);
    wire       room_taken      = (occupancy_taken < QUEUE_LINES);

    assign accept = llc_valid & ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy  <= 7'd0;
            ready_q    <= 1'b0;
            line_valid <= 1'b0;
            line_count <= 8'd0;
        end else begin
            occupancy  <= occupancy_next;
            ready_q    <= (accept ? room_taken : room_kept) & ~traffic_hold;
            line_valid <= accept;
            if (accept) begin
                line_count <= line_count + 8'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------

    // Gated by the transfer itself through a gate beside the pins
    wire port_clk;

    swb_clock_gate #(
        .DRIVE (4)
    ) u_port_gate (
        .clock_in    (clk),
        .enable      (accept),
        .scan_enable (scan_en),
        .clock_out   (port_clk)
    );

    always @(posedge port_clk) begin
        line_addr   <= llc_addr;
        line_region <= llc_region;
        line_data   <= llc_data;
        line_seq    <= line_count + 8'd1;
    end

endmodule
