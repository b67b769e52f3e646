// ---------------------------------------------------------------------------
// swb_root_gate_check.sv    Root clock gates shut at idle
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_root_gate_check (
  input wire clock,
  input wire gated_clock
);

  bit edge_seen = 1'b0;
  bit reported  = 1'b0;

  always @(posedge gated_clock)
    edge_seen = 1'b1;

  // Judged half a cycle after the edge, once the idle state of that edge is known
  always @(negedge clock) begin
    if (edge_seen && idle_watch.settled && !reported) begin
      $error("%m: gated clock edge at %0.3f ns with the top idle", $realtime - (idle_watch.clk_ns / 2.0));
      reported = 1'b1;
    end
    edge_seen = 1'b0;
  end

endmodule

// Root gates of the top units
bind unit_clock_gate swb_root_gate_check root_gate_check (
  .clock       (clk),
  .gated_clock (gclk)
);

// Root gate of each slice
bind swb_slice_clock swb_root_gate_check root_gate_check (
  .clock       (clk),
  .gated_clock (gated_clock)
);
