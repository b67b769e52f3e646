// ---------------------------------------------------------------------------
// swb_power_tb.sv    Testbench run cut at its power window
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_power_tb;

  swb_tb bench ();

  real end_ns;

  // The simulator writes the activity from the window start, so the run
  // must end with the window. Without an end the testbench runs alone.
  initial begin : window
    end_ns = 0.0;
    void'($value$plusargs("power_end_ns=%f", end_ns));
    if (end_ns > 0.0) begin
      #(end_ns);
      $display("POWER WINDOW END %0.3f", end_ns);
      $finish;
    end
  end

endmodule
