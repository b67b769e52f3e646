// ---------------------------------------------------------------------------
// reset_stages.sv    Proof of the reset stages behind the ports
// ---------------------------------------------------------------------------

// The handshake outputs have two clk cycles to fall after rst_n is asserted,
// because no register behind a port is cleared at the first or second edge
// after the assertion. Each step of the proof is one clk edge, and rst_n is
// the value sampled there, so the assertion falls between two steps.
module swb_reset_property #(
    parameter int UNITS = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic             test_mode,
    input logic             scan_en,
    input logic [UNITS-1:0] unit_rst_n
);

  logic [2:0]             high_edges = 3'd0;
  logic                   first_edge_1 = 1'b0;
  logic                   past_valid   = 1'b0;
  logic [UNITS-1:0]       unit_rst_n_1;

  // The proof starts from any state, so an assertion counts only after
  // five edges with rst_n high, which flush every reset stage
  wire first_edge  = (high_edges >= 3'd5) & ~rst_n;

  always @(posedge clk) begin
    high_edges   <= rst_n ? ((high_edges == 3'd7) ? high_edges : high_edges + 3'd1) : 3'd0;
    first_edge_1 <= first_edge;
    past_valid   <= 1'b1;
    unit_rst_n_1 <= unit_rst_n;
  end

  // A unit reset that falls here clears its unit at this edge
  wire unit_falls = past_valid & (|(unit_rst_n_1 & ~unit_rst_n));

  // Power-up: rst_n is held for the first two edges, so that every state
  // searched is one that a reset reaches. The bound serves functional
  // mode, where test mode no longer bypasses the synchronizers.
  logic [1:0] start = 2'd0;

  always @(posedge clk) begin
    start <= (start == 2'd3) ? start : start + 2'd1;
  end

  always @(*) begin
    if (start < 2'd2) begin
      assume (!rst_n);
    end
    assume (!test_mode & !scan_en);
    assert (!(unit_falls & (first_edge | first_edge_1)));
  end

endmodule

bind swb_top swb_reset_property #(
  .UNITS (11)
) reset_property (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .unit_rst_n ({ingress_rst_n, queue_rst_n, desc_rst_n, addr_rst_n, xbar_rst_n,
                element_rst_n, gather_rst_n, counters_rst_n})
);

bind swb_slice swb_reset_property #(
  .UNITS (1)
) reset_property (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .unit_rst_n (slice_reset_n)
);
