// ---------------------------------------------------------------------------
// swb_scan_tb.sv    Scan shift through every chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_scan_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 96;
  localparam int CYCLES  = LONGEST + PATTERN + 16;

  logic              clk  = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [PATTERN];
  logic [CHAINS-1:0] seen    [CYCLES];
  int                failed;

  swb_scan_dut dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks at the 10 ns shift period, rising 5 ns into each cycle
  always #5 clk  = ~clk;
  always #5 hclk = ~hclk;

  // True when the pattern comes out of a chain after delay cycles, with the
  // given inversion. A sample that is unknown never matches.
  function automatic bit arrives(int chain, int delay, bit invert);
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      if (seen[cycle + delay][chain] !== (pattern[cycle][chain] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end

    // Shift: sample between the rising edges, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      scan_in     = (cycle < PATTERN) ? pattern[cycle] : '0;
      #10;
    end

    // Delay and polarity at which each chain shows its pattern
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    delay    = -1;
      automatic string polarity = "none";
      automatic bit    pass;
      for (int candidate = 1; candidate < CYCLES - PATTERN && delay < 0; candidate++) begin
        if (arrives(chain, candidate, INVERT[chain])) begin
          delay    = candidate;
          polarity = INVERT[chain] ? "inverted" : "direct";
        end else if (arrives(chain, candidate, !INVERT[chain])) begin
          delay    = candidate;
          polarity = INVERT[chain] ? "direct" : "inverted";
        end
      end
      pass = (delay == LENGTH[chain]) && (polarity == (INVERT[chain] ? "inverted" : "direct"));
      failed += !pass;
      $display("SCAN chain %0d length %0d seen %0d %s %s", chain, LENGTH[chain], delay, polarity,
               pass ? "pass" : "FAIL");
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
