// ---------------------------------------------------------------------------
// swb_xcheck_tb.sv    Unknown control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_xcheck_tb;

  real clk_ns  = 0.7407;
  real hclk_ns = 2.2222;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  wire  [97:0]  scan_out;
  wire          llc_ready;
  wire          ch_valid [4];
  wire  [33:0]  ch_addr  [4];
  wire  [511:0] ch_data  [4];
  wire  [63:0]  ch_mask  [4];
  wire          gather_req_ready;
  wire          gather_gnt;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  int           unknown;

  // Every input is held at its idle value; only the state starts unknown
  swb_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (98'd0),
    .scan_out         (scan_out),
    .llc_valid        (1'b0),
    .llc_ready        (llc_ready),
    .llc_addr         (34'd0),
    .llc_region       (7'd0),
    .llc_data         (512'd0),
    .ch0_valid        (ch_valid[0]),
    .ch0_ready        (1'b1),
    .ch0_addr         (ch_addr[0]),
    .ch0_data         (ch_data[0]),
    .ch0_mask         (ch_mask[0]),
    .ch1_valid        (ch_valid[1]),
    .ch1_ready        (1'b1),
    .ch1_addr         (ch_addr[1]),
    .ch1_data         (ch_data[1]),
    .ch1_mask         (ch_mask[1]),
    .ch2_valid        (ch_valid[2]),
    .ch2_ready        (1'b1),
    .ch2_addr         (ch_addr[2]),
    .ch2_data         (ch_data[2]),
    .ch2_mask         (ch_mask[2]),
    .ch3_valid        (ch_valid[3]),
    .ch3_ready        (1'b1),
    .ch3_addr         (ch_addr[3]),
    .ch3_data         (ch_data[3]),
    .ch3_mask         (ch_mask[3]),
    .gather_req_valid (1'b0),
    .gather_req_ready (gather_req_ready),
    .gather_req_addr  (34'd0),
    .gather_gnt       (gather_gnt),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (8'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  initial begin
    clk = 1'b0;
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.131;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  function automatic void check(string when);
    bit [8:0] outputs_unknown;
    outputs_unknown = {$isunknown(llc_ready), $isunknown(gather_req_ready), $isunknown(gather_gnt),
                       $isunknown(ch_valid[0]), $isunknown(ch_valid[1]), $isunknown(ch_valid[2]),
                       $isunknown(ch_valid[3]), $isunknown(ahb_hreadyout), $isunknown(ahb_hresp)};
    if (outputs_unknown != 0) begin
      unknown++;
      if (unknown <= 10)
        $display("%0t ns %s: unknown control output (llc_ready %b gather_req_ready %b gather_gnt %b ch_valid %b%b%b%b hreadyout %b hresp %b)",
                 $realtime, when, llc_ready, gather_req_ready, gather_gnt,
                 ch_valid[3], ch_valid[2], ch_valid[1], ch_valid[0], ahb_hreadyout, ahb_hresp);
    end
  endfunction

  // Both resets from the first instant, released after twice their minimum
  initial begin
    $timeformat(-9, 3, "", 0);
    unknown = 0;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(16.0 * clk_ns);
    check("in both resets");
    #(16.0 * clk_ns);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    #1.1;
    rst_n = 1'b1;

    // Exit time of both resets, then a quiet stretch
    #(16.0 * clk_ns + 6.0 * hclk_ns + 6.0 * clk_ns + 6.0 * hclk_ns);
    repeat (400) begin
      @(negedge clk);
      check("after both resets");
    end
    if (!llc_ready || !gather_req_ready || !ahb_hreadyout)
      $display("%0t ns ports not ready after both resets (llc_ready %b gather_req_ready %b hreadyout %b)",
               $realtime, llc_ready, gather_req_ready, ahb_hreadyout);

    if (unknown == 0)
      $display("XCHECK PASS");
    else begin
      $error("XCHECK FAIL: %0d samples with an unknown control output", unknown);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
