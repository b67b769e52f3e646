// ---------------------------------------------------------------------------
// swb_reset_check.sv    Reset stages behind the handshake ports
// ---------------------------------------------------------------------------

// The handshake outputs have two clk cycles to fall after rst_n is asserted,
// because no register behind a port is cleared at the first or second edge
// after the assertion. This checker is bound into the top and into every
// slice, and fails a run at the first unit reset seen low too early.
module swb_reset_check #(
    parameter string NAME  = "",
    parameter int    UNITS = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic [UNITS-1:0] unit_rst_n
);

  int edges = 3;
  int high_edges = 0;
  logic [UNITS-1:0] running = '0;

  // Only units that were out of reset through the stages are judged, which
  // leaves out the random state before the first release.
  always @(negedge rst_n) begin
    edges   = 0;
    running = (high_edges >= 8) ? unit_rst_n : '0;
  end

  // Reads here see each unit reset as it stood before the edge
  always @(posedge clk) begin
    high_edges = rst_n ? high_edges + 1 : 0;
    if (edges < 2) begin
      edges = edges + 1;
      if ((running & ~unit_rst_n) != '0) begin
        $error("%s: unit reset %b low at edge %0d after rst_n fell", NAME, unit_rst_n, edges);
      end
    end
  end

endmodule

bind swb_top swb_reset_check #(
  .NAME  ("top"),
  .UNITS (11)
) reset_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .unit_rst_n ({ingress_rst_n, queue_rst_n, desc_rst_n, addr_rst_n, xbar_rst_n,
                element_rst_n, gather_rst_n, counters_rst_n})
);

bind swb_slice swb_reset_check #(
  .NAME  ("slice"),
  .UNITS (1)
) reset_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .unit_rst_n (slice_reset_n)
);
