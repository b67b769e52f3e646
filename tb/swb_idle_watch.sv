// ---------------------------------------------------------------------------
// swb_idle_watch.sv    Idle state of the top, from its ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_idle_watch (
  input wire       clk,
  input wire       rst_n,
  input wire       hclk,
  input wire       hresetn,
  input wire       scan_en,
  input wire       test_mode,
  input wire       llc_valid,
  input wire       gather_req_valid,
  input wire       gather_req_ready,
  input wire       gather_gnt,
  input wire       ch0_valid,
  input wire       ch1_valid,
  input wire       ch2_valid,
  input wire       ch3_valid,
  input wire       ahb_hsel,
  input wire [1:0] ahb_htrans
);

  // Command bound of the interface specification
  localparam int SETTLE_CLK_CYCLES  = 400;
  localparam int SETTLE_HCLK_CYCLES = 8;

  real clk_ns        = 0.0;
  real hclk_ns       = 0.0;
  real last_clk_ns   = 0.0;
  real last_hclk_ns  = 0.0;
  real last_event_ns = 0.0;
  int  outstanding   = 0;
  bit  settled       = 1'b0;

  // Core ports and resets
  always @(posedge clk) begin
    if (last_clk_ns > 0.0)
      clk_ns = $realtime - last_clk_ns;
    last_clk_ns = $realtime;

    if (!rst_n)
      outstanding = 0;
    else begin
      if (gather_req_valid && gather_req_ready)
        outstanding++;
      if (gather_gnt && (outstanding > 0))
        outstanding--;
    end

    if (!rst_n || !hresetn || scan_en || test_mode || llc_valid || gather_req_valid || gather_gnt ||
        ch0_valid || ch1_valid || ch2_valid || ch3_valid || (outstanding > 0))
      last_event_ns = $realtime;

    settled = (clk_ns > 0.0) && (hclk_ns > 0.0) &&
              ($realtime - last_event_ns >= SETTLE_CLK_CYCLES * clk_ns + SETTLE_HCLK_CYCLES * hclk_ns);
  end

  // AHB transfers
  always @(posedge hclk) begin
    if (last_hclk_ns > 0.0)
      hclk_ns = $realtime - last_hclk_ns;
    last_hclk_ns = $realtime;

    if (!hresetn || (ahb_hsel && ahb_htrans[1]))
      last_event_ns = $realtime;
  end

endmodule

bind swb_top swb_idle_watch idle_watch (
  .clk              (clk),
  .rst_n            (rst_n),
  .hclk             (hclk),
  .hresetn          (hresetn),
  .scan_en          (scan_en),
  .test_mode        (test_mode),
  .llc_valid        (llc_valid),
  .gather_req_valid (gather_req_valid),
  .gather_req_ready (gather_req_ready),
  .gather_gnt       (gather_gnt),
  .ch0_valid        (ch0_valid),
  .ch1_valid        (ch1_valid),
  .ch2_valid        (ch2_valid),
  .ch3_valid        (ch3_valid),
  .ahb_hsel         (ahb_hsel),
  .ahb_htrans       (ahb_htrans)
);
