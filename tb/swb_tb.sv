// ---------------------------------------------------------------------------
// swb_tb.sv    Top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swb_tb;

  import swb_ref_pkg::*;

  // =========================================================================
  // Run settings
  // =========================================================================

  localparam bit [7:0] DESC0  = 8'h00;
  localparam bit [7:0] DESC1  = 8'h04;
  localparam bit [7:0] DESC2  = 8'h08;
  localparam bit [7:0] DESC3  = 8'h0C;
  localparam bit [7:0] CMD    = 8'h10;
  localparam bit [7:0] STATUS = 8'h14;

  // Pipeline depth from the LLC port to a channel, 16-cycle wait included
  localparam int  LONE_LINE_CYCLES = 60;

  // Idle time that closes each idle case and every run, longer than the
  // command bound of 400 clk and 8 hclk cycles
  localparam int  END_IDLE_CYCLES = 600;

  localparam real CORE_DRIVE_NS  = 0.100;
  localparam real BUS_DRIVE_NS   = 0.300;
  localparam real SAMPLE_SKEW_NS = 0.010;

  string  test_name;
  int     seed;
  real    clk_ns;
  real    hclk_ns;
  real    hclk_phase_ns;
  real    watchdog_ns;
  real    slow_clk_ns;
  bit     settings_ready = 1'b0;
  bit     monitors_on    = 1'b0;
  bit     tests_ready    = 1'b0;

  // =========================================================================
  // Design ports
  // =========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [97:0]  scan_in;
  wire  [97:0]  scan_out;

  logic         llc_valid;
  wire          llc_ready;
  logic [33:0]  llc_addr;
  logic [6:0]   llc_region;
  logic [511:0] llc_data;

  wire          ch_valid [4];
  logic         ch_ready [4];
  wire  [33:0]  ch_addr  [4];
  wire  [511:0] ch_data  [4];
  wire  [63:0]  ch_mask  [4];

  logic         gather_req_valid;
  wire          gather_req_ready;
  logic [33:0]  gather_req_addr;
  wire          gather_gnt;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  swb_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .llc_valid        (llc_valid),
    .llc_ready        (llc_ready),
    .llc_addr         (llc_addr),
    .llc_region       (llc_region),
    .llc_data         (llc_data),
    .ch0_valid        (ch_valid[0]),
    .ch0_ready        (ch_ready[0]),
    .ch0_addr         (ch_addr[0]),
    .ch0_data         (ch_data[0]),
    .ch0_mask         (ch_mask[0]),
    .ch1_valid        (ch_valid[1]),
    .ch1_ready        (ch_ready[1]),
    .ch1_addr         (ch_addr[1]),
    .ch1_data         (ch_data[1]),
    .ch1_mask         (ch_mask[1]),
    .ch2_valid        (ch_valid[2]),
    .ch2_ready        (ch_ready[2]),
    .ch2_addr         (ch_addr[2]),
    .ch2_data         (ch_data[2]),
    .ch2_mask         (ch_mask[2]),
    .ch3_valid        (ch_valid[3]),
    .ch3_ready        (ch_ready[3]),
    .ch3_addr         (ch_addr[3]),
    .ch3_data         (ch_data[3]),
    .ch3_mask         (ch_mask[3]),
    .gather_req_valid (gather_req_valid),
    .gather_req_ready (gather_req_ready),
    .gather_req_addr  (gather_req_addr),
    .gather_gnt       (gather_gnt),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit [511:0] random_data();
    bit [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = random32();
    return data;
  endfunction

  // =========================================================================
  // Reference model and failures
  // =========================================================================

  swb_ref_model model;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // =========================================================================
  // Core clock domain: drivers and monitor
  // =========================================================================

  typedef struct packed {
    bit [33:0]  addr;
    bit [6:0]   region;
    bit [511:0] data;
  } line_t;

  typedef struct packed {
    bit [33:0] addr;
    bit        bounded;
  } gather_t;

  event       core_tick;
  longint     cycle;
  line_t      llc_queue[$];
  gather_t    gather_queue[$];
  bit         llc_taken;
  bit         gather_taken;
  longint     lines_taken;
  longint     region_lines [128];
  longint     last_line_edge;
  longint     gathers_taken;
  longint     last_gather_edge;
  longint     grants_seen;
  longint     last_grant_edge;
  longint     channel_writes_seen;

  // Slice that the slice cases drive
  int         focus;
  int         lone_line_max;

  // Channel ready patterns: 0 always, 1 random, 2 long stalls
  int         ready_mode  [4];
  int         ready_pct   [4];
  int         stall_low   [4];
  int         stall_high  [4];
  int         stall_phase [4];
  bit         ch_stop     [4];

  // Channel offers held from the previous edge
  bit         ch_offered    [4];
  bit [33:0]  ch_offer_addr [4];
  bit [511:0] ch_offer_data [4];
  bit [63:0]  ch_offer_mask [4];

  // First channel write to a watched DRAM line
  bit [33:0]  watch_line;
  longint     watch_edge;

  // Cycles with llc_ready low while a line was offered, and with a channel stalled
  longint     llc_stall_cycles;
  longint     channel_stall_cycles;

  // Last counter readings in traffic
  longint     counter_floor [COUNTERS];

  int         core_resets;
  bit         core_reset_since_sample;
  real        core_reset_fall_ns;
  real        core_reset_rise_ns;

  function automatic void sample_core();
    longint at_edge;
    at_edge      = cycle + 1;
    llc_taken    = 0;
    gather_taken = 0;
    if (!monitors_on)
      return;

    // In reset no handshake output may be high
    if (rst_n !== 1'b1) begin
      if (llc_ready || gather_req_ready || gather_gnt ||
          ch_valid[0] || ch_valid[1] || ch_valid[2] || ch_valid[3])
        fail($sformatf("edge %0d: handshake output high in core reset (llc_ready %b gather_req_ready %b gather_gnt %b ch_valid %b%b%b%b)",
                       at_edge, llc_ready, gather_req_ready, gather_gnt,
                       ch_valid[3], ch_valid[2], ch_valid[1], ch_valid[0]));
    end

    // Grants see channel writes up to the previous edge
    if (gather_gnt === 1'b1) begin
      model.gather_granted(at_edge);
      grants_seen++;
      last_grant_edge = at_edge;
    end

    if (!ch_ready[0] || !ch_ready[1] || !ch_ready[2] || !ch_ready[3])
      channel_stall_cycles++;
    for (int k = 0; k < 4; k++) begin
      model.channel_ready(k, ch_ready[k]);
      if (ch_offered[k] && !core_reset_since_sample) begin
        if (!ch_valid[k])
          fail($sformatf("edge %0d: ch%0d_valid fell before the transfer", at_edge, k));
        else if ((ch_addr[k] != ch_offer_addr[k]) || (ch_data[k] != ch_offer_data[k]) ||
                 (ch_mask[k] != ch_offer_mask[k]))
          fail($sformatf("edge %0d: ch%0d write changed while offered (line %h to %h)",
                         at_edge, k, ch_offer_addr[k], ch_addr[k]));
      end
      ch_offered[k] = 0;
      if (ch_valid[k] === 1'b1) begin
        if (ch_ready[k]) begin
          model.channel_write(k, ch_addr[k], ch_data[k], ch_mask[k]);
          channel_writes_seen++;
          if ((ch_addr[k] == watch_line) && (watch_edge < 0))
            watch_edge = at_edge;
        end
        else begin
          ch_offered[k]    = 1;
          ch_offer_addr[k] = ch_addr[k];
          ch_offer_data[k] = ch_data[k];
          ch_offer_mask[k] = ch_mask[k];
        end
      end
    end

    // Lines of this edge are older than a gather of this edge
    llc_taken = llc_valid && (llc_ready === 1'b1);
    if (llc_valid && (llc_ready !== 1'b1))
      llc_stall_cycles++;
    if (llc_taken) begin
      model.line_accepted(llc_addr, llc_region, llc_data);
      lines_taken++;
      region_lines[llc_region]++;
      last_line_edge = at_edge;
    end

    gather_taken = gather_req_valid && (gather_req_ready === 1'b1);
    if (gather_taken) begin
      model.gather_accepted(gather_req_addr, at_edge, gather_queue[0].bounded);
      gathers_taken++;
      last_gather_edge = at_edge;
    end

    core_reset_since_sample = 0;
  endfunction

  function automatic void drive_core();
    if (llc_taken)
      void'(llc_queue.pop_front());
    llc_taken = 0;
    if (llc_queue.size() > 0) begin
      llc_valid  = 1'b1;
      llc_addr   = llc_queue[0].addr;
      llc_region = llc_queue[0].region;
      llc_data   = llc_queue[0].data;
    end
    else
      llc_valid = 1'b0;

    if (gather_taken)
      void'(gather_queue.pop_front());
    gather_taken = 0;
    if (gather_queue.size() > 0) begin
      gather_req_valid = 1'b1;
      gather_req_addr  = gather_queue[0].addr;
    end
    else
      gather_req_valid = 1'b0;

    for (int k = 0; k < 4; k++) begin
      bit ready;
      case (ready_mode[k])
        1: ready = random_below(100) < ready_pct[k];
        2: begin
          stall_phase[k]++;
          if (stall_phase[k] >= stall_low[k] + stall_high[k])
            stall_phase[k] = 0;
          ready = stall_phase[k] >= stall_low[k];
        end
        default: ready = 1'b1;
      endcase
      ch_ready[k] = ready && !ch_stop[k];
    end
  endfunction

  initial begin : core_clock
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(clk_ns / 2.0 - SAMPLE_SKEW_NS);
      sample_core();
      #(SAMPLE_SKEW_NS);
      clk = 1'b1;
      cycle++;
      #(CORE_DRIVE_NS);
      drive_core();
      ->core_tick;
      #(clk_ns / 2.0 - CORE_DRIVE_NS);
      clk = 1'b0;
    end
  end

  // Handshake outputs must fall with the reset, not at the next edge
  always @(negedge rst_n) begin
    model.core_reset();
    core_resets++;
    core_reset_since_sample = 1;
    for (int i = 0; i < COUNTERS; i++)
      counter_floor[i] = 0;
    #0.001;
    if ((rst_n === 1'b0) &&
        (llc_ready || gather_req_ready || gather_gnt ||
         ch_valid[0] || ch_valid[1] || ch_valid[2] || ch_valid[3]))
      fail($sformatf("handshake output still high 1 ps after rst_n fell (llc_ready %b gather_req_ready %b gather_gnt %b ch_valid %b%b%b%b)",
                     llc_ready, gather_req_ready, gather_gnt,
                     ch_valid[3], ch_valid[2], ch_valid[1], ch_valid[0]));
  end

  // =========================================================================
  // AHB clock domain: master
  // =========================================================================

  class ahb_op;
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [7:0]  addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        err;
    bit [31:0] rdata;
    bit        done;
    bit        aborted;
    real       start_ns;
    real       end_ns;

    function new(bit write, bit [7:0] addr, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans, bit sel);
      this.sel      = sel;
      this.trans    = trans;
      this.write    = write;
      this.addr     = addr;
      this.size     = size;
      this.wdata    = wdata;
      this.err      = 0;
      this.rdata    = '0;
      this.done     = 0;
      this.aborted  = 0;
      this.start_ns = 0.0;
      this.end_ns   = 0.0;
    endfunction
  endclass

  event       bus_tick;
  longint     bus_cycle;
  bit         s_hreadyout;
  bit         s_hresp;
  bit [31:0]  s_hrdata;
  bit         s_hresetn;
  int         bus_resets;
  int         bus_reset_edges;
  real        bus_reset_rise_ns;

  function automatic void sample_bus();
    s_hreadyout = ahb_hreadyout;
    s_hresp     = ahb_hresp;
    s_hrdata    = ahb_hrdata;
    s_hresetn   = hresetn;
    // AHB-Lite: a slave holds HREADYOUT high in reset, from its first edge on
    if (hresetn === 1'b0)
      bus_reset_edges++;
    else
      bus_reset_edges = 0;
    if ((bus_reset_edges > 2) && ((ahb_hreadyout !== 1'b1) || (ahb_hresp !== 1'b0)))
      fail($sformatf("hclk %0d: HREADYOUT %b HRESP %b while hresetn is low",
                     bus_cycle + 1, ahb_hreadyout, ahb_hresp));
  endfunction

  initial begin : bus_clock
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase_ns);
    forever begin
      #(hclk_ns / 2.0 - SAMPLE_SKEW_NS);
      sample_bus();
      #(SAMPLE_SKEW_NS);
      hclk = 1'b1;
      bus_cycle++;
      #(BUS_DRIVE_NS);
      ->bus_tick;
      #(hclk_ns / 2.0 - BUS_DRIVE_NS);
      hclk = 1'b0;
    end
  end

  always @(negedge hresetn)
    bus_resets++;

  function automatic void bus_present(ahb_op op);
    ahb_hsel   = op.sel;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_haddr  = op.addr;
    ahb_hsize  = op.size;
  endfunction

  function automatic void bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
  endfunction

  // One process drives the bus; callers queue their transfers and wait
  class ahb_batch;
    ahb_op ops[$];
    bit    now;
  endclass

  ahb_batch bus_queue[$];
  longint   bus_issued;
  longint   bus_done;

  task automatic ahb_run(ahb_op ops[$], input bit now = 1'b0);
    ahb_batch batch;
    longint   ticket;
    batch     = new();
    batch.ops = ops;
    batch.now = now;
    ticket    = bus_issued;
    bus_queue.push_back(batch);
    bus_issued++;
    wait (bus_done > ticket);
  endtask

  initial begin : bus_master
    ahb_batch batch;
    wait (settings_ready);
    forever begin
      wait (bus_issued > bus_done);
      batch = bus_queue.pop_front();
      ahb_execute(batch.ops, batch.now);
      bus_done++;
    end
  end

  // Runs transfers back to back, each address phase in the previous data
  // phase, and checks the zero-wait OKAY and two-cycle ERROR responses. An
  // AHB reset during the run ends it, and the open transfers are marked.
  task automatic ahb_execute(ahb_op ops[$], input bit now);
    int  next;
    int  data;
    bit  error_wait;
    int  resets_at_start;
    next            = 0;
    data            = -1;
    error_wait      = 0;
    resets_at_start = bus_resets;
    if (!now)
      @(bus_tick);
    if (ops.size() > 0) begin
      bus_present(ops[0]);
      ops[0].start_ns = $realtime;
    end
    while ((next < ops.size()) || (data >= 0)) begin
      @(bus_tick);
      if ((bus_resets != resets_at_start) || !s_hresetn) begin
        foreach (ops[i])
          if (!ops[i].done)
            ops[i].aborted = 1;
        bus_idle();
        return;
      end

      if (data >= 0) begin
        if (s_hreadyout) begin
          if (error_wait && !s_hresp)
            fail($sformatf("hclk %0d: second ERROR cycle with HRESP low (addr %h)", bus_cycle, ops[data].addr));
          if (!error_wait && s_hresp)
            fail($sformatf("hclk %0d: ERROR in one cycle, HREADYOUT high (addr %h)", bus_cycle, ops[data].addr));
          ops[data].err    = error_wait;
          ops[data].rdata  = s_hrdata;
          ops[data].done   = 1;
          ops[data].end_ns = $realtime - BUS_DRIVE_NS;
          error_wait       = 0;
          data             = -1;
        end
        else begin
          if (error_wait)
            fail($sformatf("hclk %0d: ERROR response longer than two cycles (addr %h)", bus_cycle, ops[data].addr));
          if (!s_hresp)
            fail($sformatf("hclk %0d: wait state with OKAY (addr %h)", bus_cycle, ops[data].addr));
          error_wait = 1;
        end
      end
      else if (!s_hreadyout)
        fail($sformatf("hclk %0d: HREADYOUT low with no transfer in its data phase", bus_cycle));

      if ((next < ops.size()) && (data < 0)) begin
        if (ops[next].sel && ops[next].trans[1])
          data = next;
        else begin
          // Idle and busy transfers need a zero-wait OKAY and change nothing
          ops[next].done   = 1;
          ops[next].end_ns = $realtime - BUS_DRIVE_NS;
          if (ops[next].sel)
            data = next;
        end
        next++;
      end

      if (next < ops.size()) begin
        bus_present(ops[next]);
        ops[next].start_ns = $realtime;
      end
      else
        bus_idle();
      if ((data >= 0) && ops[data].write)
        ahb_hwdata = ops[data].wdata;
    end
  endtask

  // Staging words as the bench expects them
  bit [31:0]  staging [4];
  bit [31:0]  cmd_value;
  bit [127:0] region_desc [128];
  bit         bound_check;
  int         command_count;
  real        command_max_ns;

  // Background traffic: a line from a random region every period cycles
  bit     traffic_on;
  int     traffic_period;
  int     traffic_regions[$];
  int     traffic_gather_period;

  // Sequential lines of one region, one offered in every cycle
  bit     feed_on;
  int     feed_region;
  longint feed_next;

  longint same_edge_pairs;

  always @(posedge clk)
    if (llc_taken && gather_taken)
      same_edge_pairs++;

  // =========================================================================
  // Bench procedures
  // =========================================================================

  // Procedures live in a class so that the simulator compiles each one once
  class swb_bench;

    task automatic ahb_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                              input bit [2:0] size, output bit err, output bit [31:0] rdata,
                              output bit aborted);
      ahb_op ops[$];
      ahb_op op;
      op = new(write, addr, wdata, size, 2'd2, 1'b1);
      ops.push_back(op);
      ahb_run(ops);
      err     = op.err;
      rdata   = op.rdata;
      aborted = op.aborted;
      if (!write && err && !aborted && (rdata != 0))
        fail($sformatf("erroneous read of %h returned %h", addr, rdata));
    endtask

    task automatic ahb_write(input bit [7:0] addr, input bit [31:0] wdata, output bit err);
      bit [31:0] rdata;
      bit        aborted;
      ahb_access(1'b1, addr, wdata, 3'd2, err, rdata, aborted);
      if (aborted)
        err = 1;
    endtask

    task automatic ahb_read(input bit [7:0] addr, output bit [31:0] rdata, output bit err);
      bit aborted;
      ahb_access(1'b0, addr, '0, 3'd2, err, rdata, aborted);
      if (aborted)
        err = 1;
    endtask

    task automatic expect_write(input bit [7:0] addr, input bit [31:0] wdata, input bit want_err, input string what);
      bit err;
      ahb_write(addr, wdata, err);
      if (err != want_err)
        fail($sformatf("%s: write of %h to %h answered %s", what, wdata, addr, err ? "ERROR" : "OKAY"));
    endtask

    task automatic expect_read(input bit [7:0] addr, input bit [31:0] want, input string what);
      bit [31:0] rdata;
      bit        err;
      ahb_read(addr, rdata, err);
      if (err)
        fail($sformatf("%s: read of %h answered ERROR", what, addr));
      else if (rdata != want)
        fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, rdata, want));
    endtask

    // =========================================================================
    // Registers and commands
    // =========================================================================

    function automatic real command_bound_ns();
      return 400.0 * clk_ns + 8.0 * hclk_ns;
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    // Polls STATUS until BUSY reads 0; returns the last STATUS
    task automatic poll_busy(input real cmd_end_ns, input bit check_bound, input real limit_ns,
                             output bit [31:0] status, output bit ok);
      bit        err;
      real       issued;
      longint    stalls;
      ok     = 0;
      stalls = channel_stall_cycles;
      forever begin
        issued = $realtime;
        ahb_read(STATUS, status, err);
        if (err) begin
          fail($sformatf("STATUS read answered ERROR while polling BUSY"));
          return;
        end
        if (!status[0]) begin
          ok = 1;
          if ($realtime - cmd_end_ns > command_max_ns)
            command_max_ns = $realtime - cmd_end_ns;
          return;
        end
        // The bound holds while every channel accepts writes
        if (check_bound && (channel_stall_cycles == stalls) && (issued > cmd_end_ns + command_bound_ns()))
          fail($sformatf("command still BUSY %0.1f ns after its CMD write, bound %0.1f ns",
                         issued - cmd_end_ns, command_bound_ns()));
        if ($realtime - cmd_end_ns > limit_ns) begin
          fail($sformatf("command still BUSY %0.1f ns after its CMD write (deadlock)", $realtime - cmd_end_ns));
          return;
        end
      end
    endtask

    // Issues a command; ok is 0 when the CMD write was refused
    task automatic command(input bit [1:0] op, input bit [6:0] index,
                           output bit ok, output bit [31:0] status);
      bit    err;
      bit    done;
      ahb_op ops[$];
      ahb_op write_op;
      bit [31:0] value;
      value    = {17'd0, index, 6'd0, op};
      write_op = new(1'b1, CMD, value, 3'd2, 2'd2, 1'b1);
      ops.push_back(write_op);
      ahb_run(ops);
      ok = 0;
      status = '0;
      if (write_op.err || write_op.aborted)
        return;
      cmd_value = value;
      command_count++;
      if (op == 2'd1)
        model.commit_begin(index, {staging[3], staging[2], staging[1], staging[0]});
      poll_busy(write_op.end_ns, bound_check, 40000.0 * clk_ns, status, done);
      if (!done)
        return;
      ok = 1;
      if (status[1]) begin
        if (op == 2'd1)
          model.commit_resolve(index, 0);
        return;
      end
      if (op == 2'd1)
        model.commit_end(index);
    endtask

    task automatic write_staging(input bit [127:0] value);
      for (int i = 0; i < 4; i++) begin
        expect_write(DESC0 + 8'(4 * i), value[32*i +: 32], 1'b0, "staging write");
        staging[i] = value[32*i +: 32];
      end
    endtask

    task automatic read_staging(output bit [127:0] value);
      bit err;
      bit [31:0] word;
      for (int i = 0; i < 4; i++) begin
        ahb_read(DESC0 + 8'(4 * i), word, err);
        if (err)
          fail($sformatf("read of DESC%0d answered ERROR", i));
        value[32*i +: 32] = word;
      end
    endtask

    task automatic desc_write(input int index, input bit [127:0] value);
      bit        ok;
      bit [31:0] status;
      write_staging(value);
      command(2'd1, 7'(index), ok, status);
      if (!ok || status[1])
        fail($sformatf("descriptor write %0d not done (status %h)", index, status));
      region_desc[index] = value;
    endtask

    task automatic desc_read(input int index, output bit [127:0] value);
      bit        ok;
      bit [31:0] status;
      value = '0;
      command(2'd2, 7'(index), ok, status);
      if (!ok || status[1]) begin
        fail($sformatf("descriptor read %0d not done (status %h)", index, status));
        value = {128{1'b1}};
        return;
      end
      read_staging(value);
      for (int i = 0; i < 4; i++)
        staging[i] = value[32*i +: 32];
      if (model.commit_open[index])
        return;
      if (value[120] != model.desc_valid[index])
        fail($sformatf("descriptor %0d reads valid %b, expected %b", index, value[120], model.desc_valid[index]));
      else if (model.desc_written[index] && (value != model.desc[index]))
        fail($sformatf("descriptor %0d reads %h, expected %h", index, value, model.desc[index]));
    endtask

    task automatic counter_read(input int index, output bit [31:0] value);
      bit         ok;
      bit [31:0]  status;
      bit [127:0] words;
      command(2'd3, 7'(index), ok, status);
      value = '0;
      if (!ok || status[1]) begin
        fail($sformatf("counter read %0d not done (status %h)", index, status));
        return;
      end
      read_staging(words);
      for (int i = 0; i < 4; i++)
        staging[i] = words[32*i +: 32];
      value = words[31:0];
      if (words[127:32] != '0)
        fail($sformatf("counter read %0d left DESC1 to DESC3 at %h", index, words[127:32]));
    endtask

    task automatic check_counters(input string when);
      bit [31:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_read(i, value);
        model.check_counter(i, value, when);
        $display("%0t ns counter %0d = %0d", $realtime, i, value);
      end
    endtask

    function automatic bit [127:0] make_desc(bit [33:0] win_base, int win_len, bit [39:0] dram_base,
                                             int stride, int size_log2);
      return desc_pack(win_base, 20'(win_len), dram_base, 24'(stride), 2'(size_log2), 1'b1, 7'd0);
    endfunction

    task automatic set_region(input int index, input bit [33:0] win_base, input int win_len,
                              input bit [39:0] dram_base, input int stride, input int size_log2);
      desc_write(index, make_desc(win_base, win_len, dram_base, stride, size_log2));
    endtask

    // =========================================================================
    // Traffic
    // =========================================================================

    function automatic line_t make_line(int region, longint index);
      line_t line;
      longint length;
      length      = desc_win_len(region_desc[region]);
      if (length == 0)
        length = 1;
      line.addr   = desc_win_base(region_desc[region]) + 34'(index % length);
      line.region = 7'(region);
      line.data   = random_data();
      return line;
    endfunction

    function automatic void send_line(line_t line);
      llc_queue.push_back(line);
    endfunction

    function automatic void send_gather(bit [33:0] addr, bit bounded);
      gather_t g;
      g.addr    = addr;
      g.bounded = bounded;
      gather_queue.push_back(g);
    endfunction

    task automatic traffic_process();
      int phase;
      int gather_phase;
      phase        = 0;
      gather_phase = 0;
      forever begin
        @(core_tick);
        if (!traffic_on || (traffic_regions.size() == 0))
          continue;
        phase++;
        if ((phase >= traffic_period) && (llc_queue.size() < 2)) begin
          int    region;
          line_t line;
          phase  = 0;
          region = traffic_regions[random_below(traffic_regions.size())];
          line   = make_line(region, random_below(1 << 20));
          send_line(line);
          if (traffic_gather_period > 0) begin
            gather_phase++;
            if ((gather_phase >= traffic_gather_period) && (gather_queue.size() < 2)) begin
              bit [33:0] targets[$];
              gather_phase = 0;
              model.line_targets(line.addr, line.region, targets);
              if ((targets.size() > 0) && random_below(2))
                send_gather(targets[random_below(targets.size())], 1'b0);
              else
                send_gather({8'h7F, 26'(random32())}, 1'b0);
            end
          end
        end
      end
    endtask

    function automatic void set_ready(int mode, int pct);
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = mode;
        ready_pct[k]  = pct;
        ch_stop[k]    = 0;
      end
    endfunction

    task automatic wait_llc_idle();
      while ((llc_queue.size() != 0) || llc_valid)
        @(core_tick);
    endtask

    // Stops traffic and waits until every accepted line is on its channel
    task automatic drain(input int limit);
      int quiet;
      int spent;
      traffic_on = 0;
      set_ready(0, 100);
      quiet = 0;
      spent = 0;
      while (quiet < 24) begin
        @(core_tick);
        spent++;
        if ((llc_queue.size() == 0) && !llc_valid && (gather_queue.size() == 0) && !gather_req_valid &&
            !ch_valid[0] && !ch_valid[1] && !ch_valid[2] && !ch_valid[3] &&
            (model.gathers.size() == 0) && (model.unwritten_bytes(0) == 0))
          quiet++;
        else
          quiet = 0;
        if (spent > limit) begin
          fail($sformatf("not idle %0d cycles after traffic stopped (%0d gathers outstanding, %0d bytes unwritten)",
                         limit, model.gathers.size(), model.unwritten_bytes(0)));
          return;
        end
      end
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    function automatic real reset_min_ns();
      real core_min;
      real bus_min;
      core_min = 16.0 * clk_ns;
      bus_min  = 4.0 * hclk_ns;
      return ((core_min > bus_min) ? core_min : bus_min) + 0.002;
    endfunction

    function automatic real core_exit_ns();
      return 16.0 * clk_ns + 6.0 * hclk_ns;
    endfunction

    function automatic real bus_exit_ns();
      return 6.0 * hclk_ns + 6.0 * clk_ns;
    endfunction

    // Waits for llc_ready and gather_req_ready after rst_n rises
    task automatic wait_core_ready(input string what);
      real rise;
      rise = core_reset_rise_ns;
      while (!(llc_ready && gather_req_ready)) begin
        @(core_tick);
        if ($realtime - rise > core_exit_ns() + clk_ns + 1.0) begin
          fail($sformatf("%s: llc_ready %b gather_req_ready %b still low %0.2f ns after rst_n rose, bound %0.2f ns",
                         what, llc_ready, gather_req_ready, $realtime - rise, core_exit_ns()));
          return;
        end
      end
    endtask

    // Reads STATUS until the bus answers OKAY with CORE_RESET 0
    task automatic wait_bus_ready(input string what);
      bit [31:0] status;
      bit        err;
      real       start;
      start = $realtime;
      forever begin
        ahb_read(STATUS, status, err);
        if (!err && !status[2])
          return;
        if ($realtime - start > 2.0 * (core_exit_ns() + bus_exit_ns()) + 20.0 * hclk_ns) begin
          fail($sformatf("%s: STATUS %s %h long after both resets rose", what, err ? "ERROR" : "OKAY", status));
          return;
        end
      end
    endtask

    task automatic pulse_core_reset(input real length_ns);
      rst_n              = 1'b0;
      core_reset_fall_ns = $realtime;
      #(length_ns);
      rst_n              = 1'b1;
      core_reset_rise_ns = $realtime;
    endtask

    // =========================================================================
    // Figures and the end of a run
    // =========================================================================

    function automatic void figure(string name, real value);
      $display("FIGURE %s %0.3f", name, value);
    endfunction

    function automatic void figure_int(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    task automatic finish_run(input bit counters);
      drain(6000);
      model.final_check();
      if (counters)
        check_counters("after the run");
      figure_int("cycles", cycle);
      if (model.miss_count > 0)
        figure_int("gather_miss_latency_max", model.miss_latency_max);
      if (model.hit_count > 0)
        figure_int("gather_hit_latency_max", model.hit_latency_max);
      $display("%0t ns summary: %0d lines, %0d channel writes, %0d gathers (%0d misses and %0d hits under a bound, %0d free), %0d commands, longest command %0.1f ns",
               $realtime, lines_taken, channel_writes_seen, grants_seen, model.miss_count, model.hit_count,
               model.free_count, command_count, command_max_ns);
      idle_window(END_IDLE_CYCLES, 0);
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches", model.errors);
      $finish;
    endtask

    // =========================================================================
    // Common test steps
    // =========================================================================

    task automatic feed_process();
      forever begin
        @(core_tick);
        while (feed_on && (llc_queue.size() < 3)) begin
          send_line(make_line(feed_region, feed_next));
          feed_next++;
        end
      end
    endtask

    task automatic wait_line_taken(input longint count_before, input int limit);
      int spent;
      spent = 0;
      while (lines_taken <= count_before) begin
        @(core_tick);
        spent++;
        if (spent > limit) begin
          fail($sformatf("line not accepted within %0d cycles", limit));
          return;
        end
      end
    endtask

    task automatic wait_gather_taken(input longint count_before, input int limit);
      int spent;
      spent = 0;
      while (gathers_taken <= count_before) begin
        @(core_tick);
        spent++;
        if (spent > limit) begin
          fail($sformatf("gather not accepted within %0d cycles", limit));
          return;
        end
      end
    endtask

    task automatic wait_grant(input longint count_before, input int limit);
      int spent;
      spent = 0;
      while (grants_seen <= count_before) begin
        @(core_tick);
        spent++;
        if (spent > limit) begin
          fail($sformatf("gather not granted within %0d cycles", limit));
          return;
        end
      end
    endtask

    // A DRAM line that no region of the tests can reach
    function automatic bit [33:0] unrelated_line();
      return {8'h7F, 26'(random32())};
    endfunction

    function automatic bit [127:0] random_desc(bit [33:0] win_base, int win_len, bit [39:0] area);
      int size_log2;
      int size;
      int stride;
      bit [39:0] base;
      size_log2 = random_below(4);
      size      = 1 << size_log2;
      case (random_below(4))
        0: stride = size;
        1: stride = 0;
        2: stride = size * (1 + random_below(8));
        default: stride = size * random_below(200);
      endcase
      base = area + 40'(size * random_below(4096));
      return desc_pack(win_base, 20'(win_len), base, 24'(stride), 2'(size_log2), 1'b1, 7'(random_below(128)));
    endfunction

    task automatic setup_typical_regions();
      set_region(1, 34'h0001_0000, 256, 40'h01_0000_0000,   8, 3);
      set_region(2, 34'h0002_0000, 256, 40'h02_0000_0000,  16, 2);
      set_region(3, 34'h0003_0000, 128, 40'h03_0000_0100,   6, 1);
      set_region(4, 34'h0004_0000,  64, 40'h04_0000_0007,   3, 0);
      set_region(5, 34'h0005_0000,  64, 40'h05_0000_0000, 512, 3);
      // Region 6 overlaps region 2 in DRAM
      set_region(6, 34'h0006_0000,  64, 40'h02_0000_0040,   4, 2);
    endtask

    function automatic void typical_traffic(int period, int gather_period);
      traffic_regions.delete();
      for (int r = 1; r <= 6; r++)
        traffic_regions.push_back(r);
      traffic_period        = period;
      traffic_gather_period = gather_period;
      traffic_on            = 1;
    endfunction

    // Asserts rst_n at a fraction of a clk cycle after a rising edge
    task automatic core_reset_at(input real point, input real length_ns);
      @(core_tick);
      #(clk_ns - CORE_DRIVE_NS + point * clk_ns);
      pulse_core_reset(length_ns);
    endtask

    // Releases hresetn just after a rising edge of hclk
    task automatic bus_reset_at(input real point, input real length_ns);
      @(bus_tick);
      #(hclk_ns - BUS_DRIVE_NS + point * hclk_ns);
      hresetn = 1'b0;
      bus_idle();
      #(length_ns);
      @(bus_tick);
      hresetn = 1'b1;
      bus_reset_rise_ns = $realtime;
      for (int i = 0; i < 4; i++)
        staging[i] = '0;
      cmd_value = '0;
    endtask

    // A DESC0 write in the first hclk cycle after hresetn rises must be
    // answered with ERROR, which leaves the register at its reset value
    task automatic first_bus_access(input bit [31:0] marker, input string what);
      ahb_op ops[$];
      ahb_op op;
      wait (hresetn === 1'b1);
      op = new(1'b1, DESC0, marker, 3'd2, 2'd2, 1'b1);
      ops.push_back(op);
      ahb_run(ops, 1'b1);
      if (op.aborted)
        fail($sformatf("%s: first transfer after hresetn aborted", what));
      else if (!op.err) begin
        fail($sformatf("%s: write in the first hclk cycle after hresetn answered OKAY", what));
        staging[0] = marker;
      end
      $display("%0t ns %s: transfer in the first hclk cycle after hresetn answered %s",
               $realtime, what, op.err ? "ERROR" : "OKAY");
    endtask

    // Every register at its reset value, DESC0 as the first access left it
    task automatic check_bus_reset_values(input string what);
      expect_read(DESC0,  staging[0], what);
      expect_read(DESC1,  32'd0, what);
      expect_read(DESC2,  32'd0, what);
      expect_read(DESC3,  32'd0, what);
      expect_read(CMD,    32'd0, what);
      expect_read(STATUS, 32'd0, what);
    endtask

    // Alternates DESC1 writes and STATUS reads from the first hclk cycle after
    // rst_n rises; a write gets ERROR while STATUS shows CORE_RESET
    task automatic core_reset_bus_watch(input real grace_ns, input string what);
      bit [31:0] status;
      bit        err;
      bit        write_err;
      bit [31:0] marker;
      real       issued;
      real       fall;
      int        round;
      fall  = core_reset_fall_ns;
      round = 0;
      forever begin
        marker = random32();
        issued = $realtime;
        ahb_write(DESC1, marker, write_err);
        if (!write_err)
          staging[1] = marker;
        ahb_read(STATUS, status, err);
        if (err)
          fail($sformatf("%s: STATUS read answered ERROR in core reset", what));
        if ((rst_n === 1'b0) && (issued > fall + grace_ns) && !write_err)
          fail($sformatf("%s: DESC1 write %0.2f ns after rst_n fell answered OKAY", what, issued - fall));
        if ((rst_n === 1'b0) && (issued > fall + grace_ns) && !status[2])
          fail($sformatf("%s: STATUS.CORE_RESET 0 while rst_n is low", what));
        if (!err && !status[2] && (rst_n === 1'b1))
          break;
        if ((rst_n === 1'b1) && ($realtime - core_reset_rise_ns > core_exit_ns() + 4.0 * hclk_ns)) begin
          fail($sformatf("%s: STATUS.CORE_RESET still 1 %0.2f ns after rst_n rose, bound %0.2f ns",
                         what, $realtime - core_reset_rise_ns, core_exit_ns()));
          break;
        end
        round++;
      end
      expect_read(DESC1, staging[1], what);
    endtask

    // =========================================================================
    // Test: workload (full load, power window)
    // =========================================================================

    task automatic test_workload();
      longint start_edge;
      longint start_elements;
      longint end_edge;
      longint end_elements;
      real    start_ns;
      real    end_ns;
      real    rate;

      set_region(0, 34'h0000_1000, 1 << 16, 40'h10_0000_0000, 16, 2);
      set_ready(0, 100);
      feed_region = 0;
      feed_next   = 0;
      feed_on     = 1;

      while (lines_taken < 300)
        @(core_tick);
      start_edge     = cycle;
      start_elements = model.count_low[ELEMENTS];
      start_ns       = $realtime - CORE_DRIVE_NS;
      wait_cycles(1200);
      end_edge       = cycle;
      end_elements   = model.count_low[ELEMENTS];
      end_ns         = $realtime - CORE_DRIVE_NS;
      feed_on        = 0;

      rate = real'(end_elements - start_elements) / real'(end_edge - start_edge);
      figure("element_writes_per_cycle", rate);
      figure("window_start_ns", start_ns);
      figure("window_end_ns", end_ns);
      if (rate < 15.8)
        fail($sformatf("full load gave %0.3f element writes per cycle, required 15.8", rate));
      finish_run(1);
    endtask

    // =========================================================================
    // Test: quarter (one line every four cycles, power window)
    // =========================================================================

    task automatic test_quarter();
      real    start_ns;
      longint start_lines;
      longint start_edge;
      setup_typical_regions();
      set_ready(0, 100);
      typical_traffic(4, 8);
      wait_cycles(200);
      start_ns    = $realtime - CORE_DRIVE_NS;
      start_lines = lines_taken;
      start_edge  = cycle;
      wait_cycles(1200);
      figure("window_start_ns", start_ns);
      figure("window_end_ns", $realtime - CORE_DRIVE_NS);
      figure("lines_per_cycle", real'(lines_taken - start_lines) / real'(cycle - start_edge));
      traffic_on = 0;
      finish_run(1);
    endtask

    // =========================================================================
    // Test: idle (no traffic, then the first transfer on every port)
    // =========================================================================

    task automatic idle_window(input int length, input bit report);
      real start_ns;
      start_ns = $realtime - CORE_DRIVE_NS;
      repeat (length) begin
        @(core_tick);
        if (ch_valid[0] || ch_valid[1] || ch_valid[2] || ch_valid[3])
          fail("channel write offered while idle");
        if (!llc_ready || !gather_req_ready)
          fail("llc_ready or gather_req_ready low while idle");
      end
      if (report) begin
        figure("window_start_ns", start_ns);
        figure("window_end_ns", $realtime - CORE_DRIVE_NS);
      end
    endtask

    task automatic expect_taken_next(input longint offered_at, input longint accepted_at, input string what);
      // Pushed at a tick, offered from the next one, taken at the edge after
      if (accepted_at != offered_at + 2)
        fail($sformatf("%s after idle: pushed after edge %0d, taken at edge %0d, expected %0d",
                       what, offered_at, accepted_at, offered_at + 2));
    endtask

    task automatic test_idle();
      bit [127:0] words;
      line_t     line;
      longint    pushed;
      longint    lines_before;
      longint    gathers_before;
      longint    grants_before;
      bit [31:0] value;

      setup_typical_regions();
      set_ready(0, 100);

      // Burst, then writes held by a stalled channel across a long pause
      typical_traffic(1, 0);
      wait_cycles(150);
      traffic_on = 0;
      wait_llc_idle();
      ch_stop[2] = 1;
      for (int i = 0; i < 12; i++)
        send_line(make_line(2, i));
      wait_llc_idle();
      wait_cycles(300);
      if (!ch_valid[2])
        fail("no write offered on ch2 300 cycles after the burst");
      ch_stop[2] = 0;
      drain(3000);

      // Idle window for power
      idle_window(1500, 1);

      // One transfer on every port in the same cycle
      line           = make_line(1, 5);
      lines_before   = lines_taken;
      gathers_before = gathers_taken;
      grants_before  = grants_seen;
      pushed         = cycle;
      send_line(line);
      send_gather(unrelated_line(), 1'b1);
      fork
        expect_read(DESC0, staging[0], "first AHB transfer after idle");
        begin
          wait_line_taken(lines_before, 100);
          expect_taken_next(pushed, last_line_edge, "line");
        end
        begin
          wait_gather_taken(gathers_before, 100);
          expect_taken_next(pushed, last_gather_edge, "gather");
        end
      join
      wait_grant(grants_before, 100);
      drain(2000);

      // Each port alone after idle
      idle_window(600, 0);
      gathers_before = gathers_taken;
      grants_before  = grants_seen;
      pushed         = cycle;
      send_gather(unrelated_line(), 1'b1);
      wait_gather_taken(gathers_before, 100);
      expect_taken_next(pushed, last_gather_edge, "gather");
      wait_grant(grants_before, 100);

      idle_window(600, 0);
      lines_before = lines_taken;
      pushed       = cycle;
      send_line(make_line(5, 9));
      wait_line_taken(lines_before, 100);
      expect_taken_next(pushed, last_line_edge, "line");
      drain(2000);

      idle_window(600, 0);
      counter_read(LINES_ACCEPTED, value);
      model.check_counter(LINES_ACCEPTED, value, "first command after idle");

      // Descriptor commands after idle, each alone, within the command bound
      idle_window(600, 0);
      desc_read(2, words);
      idle_window(600, 0);
      set_region(7, 34'h0007_0000, 16, 40'h07_0000_0040, 8, 3);
      idle_window(600, 0);
      send_line(make_line(7, 3));
      drain(2000);

      // A held write released after idle goes out once
      ch_stop[1] = 1;
      send_line(make_line(2, 33));
      wait_llc_idle();
      wait_cycles(600);
      ch_stop[1] = 0;
      drain(2000);

      // Idle after a line whose eight elements go to eight DRAM lines of
      // one slice in one column, so that its last group takes four steps
      for (int s = 0; s < 4; s++) begin
        set_region(8, 34'h0008_0000, 1, 40'h0B_0000_0000 + 40'(64 * s), 256, 3);
        send_line(make_line(8, 0));
        drain(2000);
        idle_window(END_IDLE_CYCLES, 0);
      end

      transport_idle_cases();
      finish_run(1);
    endtask

    // =========================================================================
    // Test: contiguous regions at one line per cycle
    // =========================================================================

    task automatic contiguous_rate(input int region, input string name);
      longint start_edge;
      longint start_lines;
      real    rate;
      longint first;
      first       = lines_taken;
      feed_region = region;
      feed_next   = 0;
      feed_on     = 1;
      while (lines_taken < first + 100)
        @(core_tick);
      start_edge  = cycle;
      start_lines = lines_taken;
      wait_cycles(600);
      rate = real'(lines_taken - start_lines) / real'(cycle - start_edge);
      feed_on = 0;
      figure(name, rate);
      if (rate < 0.99)
        fail($sformatf("%s %0.3f lines per cycle, required 0.99", name, rate));
      wait_llc_idle();
    endtask

    task automatic test_contiguous();
      set_region(10, 34'h0010_0000, 4096, 40'h20_0000_0000, 4, 2);
      set_region(11, 34'h0011_0000, 4096, 40'h21_0000_0000, 8, 3);
      set_ready(0, 100);
      contiguous_rate(10, "contiguous4_lines_per_cycle");
      contiguous_rate(11, "contiguous8_lines_per_cycle");

      // Bases inside a DRAM line: each line splits over two slices, and the
      // element queues must join the short runs to keep the line rate
      set_region(12, 34'h0012_0000, 4096, 40'h22_0000_0020, 4, 2);
      set_region(13, 34'h0013_0000, 4096, 40'h23_0000_0004, 4, 2);
      set_region(14, 34'h0014_0000, 4096, 40'h24_0000_0038, 8, 3);
      set_region(15, 34'h0015_0000, 4096, 40'h25_0000_0008, 8, 3);
      contiguous_rate(12, "contiguous4_offset32_lines_per_cycle");
      contiguous_rate(13, "contiguous4_offset4_lines_per_cycle");
      contiguous_rate(14, "contiguous8_offset56_lines_per_cycle");
      contiguous_rate(15, "contiguous8_offset8_lines_per_cycle");
      finish_run(1);
    endtask

    // =========================================================================
    // Test: gathers
    // =========================================================================

    task automatic test_gather();
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    grants_before;
      longint    accepted;
      int        to_channel;
      int        trials;
      longint    pairs_before;
      longint    line_edge;
      longint    gathers_before;

      set_region(20, 34'h0020_0000, 1024, 40'h30_0000_0000,  16, 3);
      set_region(21, 34'h0021_0000, 1024, 40'h31_0000_0000,  16, 2);
      set_region(22, 34'h0022_0000,    1, 40'h32_0000_0000,   8, 3);
      set_region(23, 34'h0023_0000,   64, 40'h33_0000_00C0, 256, 3);
      set_region(24, 34'h0024_0000,    4, 40'h34_0000_0000,  16, 3);
      set_ready(0, 100);

      // Misses without contention
      for (int i = 0; i < 12; i++) begin
        grants_before = grants_seen;
        send_gather(unrelated_line(), 1'b1);
        wait_grant(grants_before, 200);
        wait_cycles(2 + random_below(8));
      end

      // Time from an isolated line to its channel write
      line = make_line(20, 0);
      model.line_targets(line.addr, line.region, targets);
      watch_line = targets[0];
      watch_edge = -1;
      count_before     = lines_taken;
      send_line(line);
      wait_line_taken(count_before, 100);
      accepted = last_line_edge;
      while (watch_edge < 0)
        @(core_tick);
      to_channel = int'(watch_edge - accepted);
      figure_int("line_to_channel_cycles", to_channel);
      drain(1000);

      // Hits: the gather meets the line in its combining entry
      trials = 0;
      for (int d = to_channel - 5; d >= to_channel - 13; d--) begin
        if (d < 3)
          continue;
        line = make_line(20, 10 + trials);
        model.line_targets(line.addr, line.region, targets);
        count_before = lines_taken;
        send_line(line);
        wait_line_taken(count_before, 100);
        wait_cycles(d - 2);
        grants_before = grants_seen;
        send_gather(targets[0], 1'b1);
        wait_grant(grants_before, 400);
        $display("%0t ns hit trial %0d cycles after the line: %s, granted in cycle %0d",
                 $realtime, d, model.last_hit ? "hit" : "miss", model.last_latency);
        trials++;
        drain(1000);
      end
      if (model.hit_count == 0)
        fail("no gather met its line in a combining entry, so the hit bound was not checked");

      // Same cycle as an unrelated line, at quarter load
      pairs_before = same_edge_pairs;
      for (int i = 0; i < 24; i++) begin
        grants_before = grants_seen;
        send_line(make_line(21, 2 * i));
        send_gather(unrelated_line(), 1'b1);
        wait_cycles(4);
        send_line(make_line(21, 2 * i + 1));
        wait_cycles(4);
      end
      if (same_edge_pairs - pairs_before < 20)
        fail($sformatf("only %0d of 24 unrelated gathers were taken with a line", same_edge_pairs - pairs_before));
      drain(1000);

      // Same cycle as a line that writes the gathered line, at quarter load
      pairs_before = same_edge_pairs;
      for (int i = 0; i < 16; i++) begin
        line = make_line(21, 100 + 3 * i);
        model.line_targets(line.addr, line.region, targets);
        grants_before = grants_seen;
        send_line(line);
        send_gather(targets[random_below(targets.size())], 1'b0);
        for (int j = 1; j < 6; j++) begin
          wait_cycles(4);
          send_line(make_line(21, 100 + 3 * i + j));
        end
        wait_grant(grants_before, 400);
      end
      if (same_edge_pairs - pairs_before < 12)
        fail($sformatf("only %0d of 16 related gathers were taken with their line", same_edge_pairs - pairs_before));
      figure_int("gather_related_latency_max", model.free_latency_max);
      drain(1000);

      // Unrelated line of another region in the gather's cycle, no other traffic
      for (int i = 0; i < 10; i++) begin
        grants_before = grants_seen;
        send_line(make_line(20, 200 + i));
        send_gather(unrelated_line(), 1'b1);
        wait_grant(grants_before, 200);
        drain(1000);
      end

      // Later writes to the line keep arriving
      line = make_line(24, 0);
      model.line_targets(line.addr, line.region, targets);
      grants_before = grants_seen;
      for (int i = 0; i < 240; i++) begin
        @(core_tick);
        if (llc_queue.size() < 2)
          send_line(make_line(24, 0));
        if (i == 40)
          send_gather(targets[0], 1'b0);
        if (i == 120)
          send_gather(targets[1], 1'b0);
      end
      if (grants_seen < grants_before + 2)
        fail($sformatf("gather under a stream of later writes not granted while the stream ran (%0d of 2)",
                       grants_seen - grants_before));
      drain(2000);

      // A lone line on each slice while unrelated gathers keep arriving.
      // Gather searches carry no element, so the line must still go out. At
      // stride 0 the line fills eight bytes of one entry, which then waits
      // for the idle drain.
      lone_line_max = 0;
      for (int s = 0; s < 4; s++) begin
        set_region(25 + s, 34'h0025_0000 + 34'(s << 8), 16, 40'h35_0000_0000 + 40'(64 * s), 0, 3);
        line_under_gathers(25 + s, s, 160);
      end
      figure_int("lone_line_under_gathers_cycles", lone_line_max);

      // Gathers close behind their line, on every slice. The sweeps over the
      // eight entries of a region 40 line run on slice 0 alone, for time.
      for (int s = 0; s < 4; s++) begin
        setup_slice_regions(s);
        slice_gather_behind(43, 1);
        slice_gather_behind(43, 0);
        if (s == 0) begin
          slice_gather_behind(40, 1);
          slice_gather_behind(40, 0);
        end
        slice_bypass_sweep();
        slice_release_race((s == 0) ? 420 : 63);
      end

      // Stale miss: an older line to the gathered line waits behind a backed-up slice
      ch_stop[0] = 1;
      ch_stop[3] = 1;
      for (int i = 0; i < 40; i++)
        send_line(make_line(23, i));
      for (int i = 0; i < 1000; i++) begin
        if (llc_queue.size() == 0)
          break;
        @(core_tick);
      end
      if (llc_queue.size() != 0)
        fail("slice 3 lines not all accepted within 1000 cycles");
      wait_cycles(60);
      line = make_line(22, 0);
      model.line_targets(line.addr, line.region, targets);
      count_before        = lines_taken;
      grants_before = grants_seen;
      gathers_before = gathers_taken;
      send_line(line);
      @(core_tick);
      send_gather(targets[0], 1'b0);
      wait_line_taken(count_before, 1000);
      line_edge = last_line_edge;
      wait_gather_taken(gathers_before, 1000);
      wait_cycles(3);
      figure_int("stale_case_gather_after_line_cycles", last_gather_edge - line_edge);
      wait_cycles(400);
      ch_stop[3] = 0;
      wait_cycles(300);
      if (grants_seen != grants_before)
        fail("gather granted while channel 0 still held the older write");
      ch_stop[0] = 0;
      wait_grant(grants_before, 1000);
      transport_gather_cases();
      gather_after_held_reads();
      finish_run(1);
    endtask

    // One line, then an unrelated gather every eight cycles. The line is
    // alone in the block, so its write must be offered within the pipeline
    // depth plus the 16-cycle wait of the combining buffer.
    task automatic line_under_gathers(input int region, input int index, input int length);
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    accepted;
      line = make_line(region, index);
      model.line_targets(line.addr, line.region, targets);
      watch_line   = targets[0];
      watch_edge   = -1;
      count_before = lines_taken;
      send_line(line);
      wait_line_taken(count_before, 100);
      accepted = last_line_edge;
      for (int i = 0; i < length; i++) begin
        @(core_tick);
        if (((i % 8) == 0) && (gather_queue.size() == 0))
          send_gather(unrelated_line(), 1'b0);
      end
      if ((watch_edge >= 0) && (watch_edge - accepted > lone_line_max))
        lone_line_max = int'(watch_edge - accepted);
      if ((watch_edge < 0) || (watch_edge - accepted > LONE_LINE_CYCLES))
        fail($sformatf("lone line to %h under unrelated gathers: channel write %0d cycles after acceptance, bound %0d",
                       targets[0], (watch_edge < 0) ? cycle - accepted : watch_edge - accepted, LONE_LINE_CYCLES));
      drain(1000);
    endtask

    // Lines of region 29 fill slice 0 behind its stopped channel, and lines
    // of region 19, which is never written, follow them. These are dropped,
    // yet count as in flight until slice 0 moves again, so after some of
    // them the block holds its descriptor reads. That point is not seen at
    // the ports, so both counts are swept to cover the trials in which the
    // input queue is empty when it comes. Once the channel is released and
    // the block has drained, a line of region 18 and a gather of an
    // unrelated DRAM line are taken in one cycle and must meet the miss
    // bound.
    task automatic gather_after_held_reads();
      longint grants_before;
      longint pairs_before;
      int     trials;
      set_region(18, 34'h0018_0000, 64, 40'h38_0000_0080,   8, 3);
      set_region(29, 34'h0029_0000, 64, 40'h36_0000_0000, 256, 3);
      set_ready(0, 100);
      pairs_before = same_edge_pairs;
      trials       = 0;
      for (int filled = 6; filled <= 10; filled++)
        for (int dropped = 12; dropped <= 28; dropped += 2) begin
          ch_stop[0] = 1;
          for (int i = 0; i < filled; i++)
            send_line(make_line(29, i));
          wait_llc_idle();
          wait_cycles(100);
          for (int i = 0; i < dropped; i++)
            send_line(make_line(19, i));
          wait_cycles(60);
          ch_stop[0] = 0;
          drain(3000);
          wait_cycles(20);
          grants_before = grants_seen;
          send_line(make_line(18, trials));
          send_gather(unrelated_line(), 1'b1);
          wait_grant(grants_before, 100);
          drain(1000);
          trials++;
        end
      if (same_edge_pairs - pairs_before != trials)
        fail($sformatf("only %0d of %0d gathers after held descriptor reads were taken with their line",
                       same_edge_pairs - pairs_before, trials));
    endtask

    // =========================================================================
    // Transport stage cases
    // =========================================================================

    // A DRAM line that no region of the tests can reach, on one slice
    function automatic bit [33:0] unrelated_on(int slice);
      bit [33:0] line;
      line      = unrelated_line();
      line[1:0] = 2'(slice);
      return line;
    endfunction

    // The newest outstanding gather has an older element write to wait for,
    // so the model checks its grant against the channel writes
    function automatic bit newest_gather_armed();
      swb_gather g;
      if (model.gathers.size() == 0)
        return 0;
      g = model.gathers[model.gathers.size() - 1];
      for (int b = 0; b < 64; b++)
        if (g.need[b] >= 0)
          return 1;
      return 0;
    endfunction

    task automatic wait_gathers_done(input int limit, input string what);
      int spent;
      spent = 0;
      while ((gather_queue.size() != 0) || gather_req_valid || (model.gathers.size() != 0)) begin
        @(core_tick);
        spent++;
        if (spent > limit) begin
          fail($sformatf("%s: %0d gathers still waiting %0d cycles after the channels were released",
                         what, gather_queue.size() + model.gathers.size(), limit));
          return;
        end
      end
    endtask

    // A miss gather after 200 idle cycles, once with each slice as its home
    task automatic transport_idle_miss();
      longint grants_before;
      int     worst;
      worst = 0;
      for (int s = 0; s < 4; s++) begin
        drain(2000);
        idle_window(200, 0);
        grants_before = grants_seen;
        send_gather(unrelated_on(s), 1'b1);
        wait_grant(grants_before, 100);
        if (model.last_hit || (model.last_latency > 6))
          fail($sformatf("gather homed on slice %0d after 200 idle cycles granted in cycle %0d, bound 6",
                         s, model.last_latency));
        if (model.last_latency > worst)
          worst = model.last_latency;
      end
      figure_int("idle_miss_latency_max", worst);
    endtask

    // Ten lines that each send one group to every slice, and three gathers,
    // each followed by 40 idle cycles. Then full load, which needs every
    // lane credit of every slice.
    task automatic transport_lone_groups();
      longint count_before;
      longint grants_before;
      longint first;
      longint start_edge;
      longint start_elements;
      int     worst;
      int     spent;
      real    rate;

      set_region(80, 34'h0080_0000, 1 << 16, 40'hA0_0000_0000, 16, 2);
      drain(2000);

      for (int i = 0; i < 10; i++) begin
        count_before = lines_taken;
        send_line(make_line(80, i));
        wait_line_taken(count_before, 100);
        wait_cycles(40);
      end

      worst = 0;
      for (int i = 0; i < 3; i++) begin
        grants_before = grants_seen;
        send_gather(unrelated_on(i + 1), 1'b1);
        wait_grant(grants_before, 100);
        if (model.last_hit || (model.last_latency > 6))
          fail($sformatf("lone gather %0d after 40 idle cycles granted in cycle %0d, bound 6",
                         i, model.last_latency));
        if (model.last_latency > worst)
          worst = model.last_latency;
        wait_cycles(40);
      end
      figure_int("lone_gather_latency_max", worst);

      first       = lines_taken;
      feed_region = 80;
      feed_next   = 10;
      feed_on     = 1;
      spent       = 0;
      while ((lines_taken < first + 100) && (spent < 2000)) begin
        @(core_tick);
        spent++;
      end
      start_edge     = cycle;
      start_elements = model.count_low[ELEMENTS];
      wait_cycles(600);
      rate    = real'(model.count_low[ELEMENTS] - start_elements) / real'(cycle - start_edge);
      feed_on = 0;
      figure("lone_groups_element_writes_per_cycle", rate);
      if (rate < 15.8)
        fail($sformatf("full load after lone groups gave %0.3f element writes per cycle, required 15.8", rate));
      drain(3000);
    endtask

    // Every channel held off for 400 cycles while 100 lines of one region
    // are offered, with a gather to a DRAM line of an accepted line every 50
    // cycles. Each gather taken in the stall has an older write to its line
    // that cannot have reached a channel, so no grant may come in the stall.
    task automatic transport_stalled_region();
      line_t     lines[$];
      bit [33:0] targets[$];
      longint    lines_before;
      longint    grants_before;
      longint    gathers_seen;
      longint    accepted;
      longint    pick;
      int        armed;
      bit        granted;

      set_region(81, 34'h0081_0000, 100, 40'hA1_0000_0000, 72, 3);
      drain(2000);
      for (int k = 0; k < 4; k++)
        ch_stop[k] = 1;

      lines_before  = lines_taken;
      grants_before = grants_seen;
      gathers_seen  = gathers_taken;
      for (int i = 0; i < 100; i++) begin
        lines.push_back(make_line(81, i));
        send_line(lines[i]);
      end

      armed   = 0;
      granted = 0;
      for (int t = 1; t <= 400; t++) begin
        @(core_tick);
        if (gathers_taken != gathers_seen) begin
          gathers_seen = gathers_taken;
          if (newest_gather_armed())
            armed++;
          else
            fail("gather taken in the stall has no older write to its line, so its order is not checked");
        end
        if ((grants_seen != grants_before) && !granted) begin
          granted = 1;
          fail($sformatf("gather granted %0d cycles into the stall of every channel", t));
        end

        // Alternately the newest accepted line and an older one
        accepted = lines_taken - lines_before;
        if (((t % 50) == 0) && (accepted > 0)) begin
          pick     = ((t / 50) % 2) ? accepted - 1 : random_below(int'(accepted));
          model.line_targets(lines[pick].addr, lines[pick].region, targets);
          send_gather(targets[random_below(targets.size())], 1'b0);
        end
      end

      figure_int("stalled_lines_accepted", lines_taken - lines_before);
      $display("%0t ns channels held off for 400 cycles: %0d of 100 lines accepted, %0d gathers taken, each behind an older write",
               $realtime, lines_taken - lines_before, armed);
      if (armed == 0)
        fail("no gather was taken while every channel was held off");

      for (int k = 0; k < 4; k++)
        ch_stop[k] = 0;
      wait_gathers_done(3000, "stall of every channel");
      drain(4000);
    endtask

    // One element to DRAM line G behind its held-off channel, and a gather
    // to G 0 to 14 cycles after the line, with and without an open entry
    // for G. Region 82 lines send eight elements to eight DRAM lines of one
    // slice, four to a group, and slice s tries the elements s and s + 4.
    task automatic transport_gather_behind_element();
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    gathers_before;
      longint    grants_before;
      int        element;
      int        trial;

      drain(2000);
      for (int s = 0; s < 4; s++) begin
        set_region(82, 34'h0082_0000, 256, 40'hA2_0000_0000 + 40'(64 * s), 264, 3);
        trial = 0;
        for (int open = 0; open < 2; open++)
          for (int half = 0; half < 2; half++)
            for (int distance = 0; distance < 15; distance++) begin
              element = s + 4 * half;
              line    = make_line(82, 4 * (trial % 64));
              model.line_targets(line.addr, line.region, targets);
              trial++;
              ch_stop[s] = 1;

              // An earlier write to G leaves its entry open
              if (open) begin
                count_before = lines_taken;
                send_line(line);
                wait_line_taken(count_before, 100);
                wait_cycles(3);
                line.data = random_data();
              end

              gathers_before = gathers_taken;
              grants_before  = grants_seen;
              send_line(line);
              wait_cycles(distance);
              send_gather(targets[element], 1'b0);
              wait_gather_taken(gathers_before, 100);
              if (last_gather_edge - last_line_edge != distance)
                fail($sformatf("gather to %h taken %0d cycles after its line, meant %0d",
                               targets[element], last_gather_edge - last_line_edge, distance));
              if (!newest_gather_armed())
                fail($sformatf("gather to %h has no older write to its line, so its order is not checked",
                               targets[element]));

              wait_cycles(30);
              if (grants_seen != grants_before)
                fail($sformatf("gather %0d cycles behind one element to %h granted with channel %0d held off (open entry %0d)",
                               distance, targets[element], s, open));
              ch_stop[s] = 0;
              wait_grant(grants_before, 400);
              drain(1000);
            end
      end
    endtask

    // Four lines of 1-byte elements of another region taken 0 to 4 cycles
    // ahead of a gather. Those still waiting for their descriptor read hold
    // the gather. The miss bound applies only with the input queue empty,
    // when the gather comes with the first line.
    task automatic transport_queued_lines();
      longint lines_before;
      longint gathers_before;
      longint grants_before;
      longint queued;
      int     worst;

      set_region(83, 34'h0083_0000, 64, 40'hA3_0000_0000, 1, 0);
      worst = 0;
      for (int s = 0; s < 4; s++)
        for (int ahead = 0; ahead < 5; ahead++) begin
          drain(1000);
          lines_before   = lines_taken;
          gathers_before = gathers_taken;
          grants_before  = grants_seen;
          for (int i = 0; i < 4; i++)
            send_line(make_line(83, 4 * s + i));
          wait_cycles(ahead);
          send_gather(unrelated_on(s), ahead == 0);
          wait_gather_taken(gathers_before, 100);
          queued = lines_taken - lines_before - ((last_line_edge == last_gather_edge) ? 1 : 0);
          if (queued != ahead)
            fail($sformatf("gather taken behind %0d lines of 1-byte elements, meant %0d", queued, ahead));
          wait_grant(grants_before, 200);
          $display("%0t ns gather homed on slice %0d behind %0d lines of 1-byte elements granted in cycle %0d",
                   $realtime, s, ahead, model.last_latency);
          if ((ahead == 0) && (model.last_latency > 6))
            fail($sformatf("gather homed on slice %0d with an unrelated line and the input queue empty granted in cycle %0d, bound 6",
                           s, model.last_latency));
          if ((ahead == 4) && (model.last_latency > worst))
            worst = model.last_latency;
        end
      drain(1000);
      figure_int("queued_lines_gather_latency_max", worst);
    endtask

    // A gather that meets its line in an open entry of each slice, without
    // contention: the hit bound of 10 cycles. Region 84 lines half fill two
    // DRAM lines, line 2k + j those of slices 2j and 2j + 1, so that their
    // entries wait for the idle drain.
    task automatic transport_slice_hits();
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    grants_before;
      longint    accepted;
      int        to_channel;
      int        hits;
      int        worst;
      int        index;

      set_region(84, 34'h0084_0000, 64, 40'hA4_0000_0000, 16, 3);
      drain(2000);
      worst = 0;
      for (int s = 0; s < 4; s++) begin
        // Time from a lone line to its write on this slice
        line = make_line(84, s / 2);
        model.line_targets(line.addr, line.region, targets);
        watch_line   = targets[s % 2];
        watch_edge   = -1;
        count_before = lines_taken;
        send_line(line);
        wait_line_taken(count_before, 100);
        accepted = last_line_edge;
        wait_cycles(LONE_LINE_CYCLES);
        if (watch_edge < 0) begin
          fail($sformatf("lone line to %h not written within %0d cycles", watch_line, LONE_LINE_CYCLES));
          continue;
        end
        to_channel = int'(watch_edge - accepted);
        drain(1000);

        hits  = 0;
        index = s / 2 + 2;
        for (int d = to_channel - 13; d <= to_channel - 5; d += 2) begin
          line = make_line(84, index);
          model.line_targets(line.addr, line.region, targets);
          index += 2;
          count_before = lines_taken;
          send_line(line);
          wait_line_taken(count_before, 100);
          wait_cycles(d - 2);
          grants_before = grants_seen;
          send_gather(targets[s % 2], 1'b1);
          wait_grant(grants_before, 400);
          if (model.last_hit) begin
            hits++;
            if (model.last_latency > 10)
              fail($sformatf("hit on slice %0d %0d cycles after its line granted in cycle %0d, bound 10",
                             s, d, model.last_latency));
            if (model.last_latency > worst)
              worst = model.last_latency;
          end
          drain(1000);
        end
        if (hits == 0)
          fail($sformatf("no gather met its line in an entry of slice %0d, so the hit bound was not checked there", s));
      end
      figure_int("slice_hit_latency_max", worst);
    endtask

    // Eight 8-byte elements at stride 512 land in one column of one slice,
    // whose lane input is held while they are written to eight entries. A
    // gather of another region comes 0 to 19 cycles after the line.
    task automatic transport_column_hold();
      longint gathers_before;
      longint grants_before;
      int     worst;

      drain(2000);
      worst = 0;
      for (int s = 0; s < 4; s++) begin
        set_region(85, 34'h0085_0000, 64, 40'hA5_0000_0000 + 40'(64 * s), 512, 3);
        for (int distance = 0; distance < 20; distance++) begin
          gathers_before = gathers_taken;
          grants_before  = grants_seen;
          send_line(make_line(85, distance));
          wait_cycles(distance);
          send_gather(unrelated_on(s), 1'b0);
          wait_gather_taken(gathers_before, 100);
          wait_grant(grants_before, 200);
          if (model.last_latency > worst)
            worst = model.last_latency;
          drain(1000);
        end
      end
      figure_int("column_hold_gather_latency_max", worst);
    endtask

    task automatic transport_idle_cases();
      drain(3000);
      transport_idle_miss();
      transport_lone_groups();
    endtask

    task automatic transport_stall_cases();
      drain(6000);
      transport_stalled_region();
      transport_gather_behind_element();
    endtask

    task automatic transport_gather_cases();
      drain(3000);
      transport_queued_lines();
      transport_slice_hits();
      transport_column_hold();
    endtask

    task automatic test_transport();
      transport_idle_cases();
      transport_stall_cases();
      transport_gather_cases();
      finish_run(1);
    endtask

    // =========================================================================
    // Test: combining and ordering
    // =========================================================================

    task automatic test_combine();
      line_t     line;
      bit [33:0] targets[$];
      longint    grants_before;

      set_region(30, 34'h0030_0000,  64, 40'h40_0000_0000,  4, 2);
      set_region(31, 34'h0031_0000, 512, 40'h41_0000_0000,  8, 2);
      set_region(32, 34'h0032_0000, 512, 40'h41_0000_0004,  8, 2);
      set_region(33, 34'h0033_0000,  64, 40'h42_0000_0008, 64, 3);
      set_region(34, 34'h0034_0000,  64, 40'h43_0000_0000,  8, 2);
      set_region(35, 34'h0035_0000,  16, 40'h44_0000_0010,  0, 2);
      set_region(36, 34'h0036_0000,  16, 40'h44_0000_0043,  0, 0);
      set_region(37, 34'h0037_0000,  16, 40'h44_0000_0088,  0, 3);
      set_region(38, 34'h0038_0000,  16, 40'h44_0000_00C2,  0, 1);
      set_ready(0, 100);

      // Full entries from contiguous 4-byte runs, rewritten while draining
      for (int pass = 0; pass < 3; pass++)
        for (int i = 0; i < 64; i++) begin
          @(core_tick);
          while (llc_queue.size() >= 2)
            @(core_tick);
          line = make_line(30, i);
          send_line(line);
          if ((i % 16) == 5) begin
            model.line_targets(line.addr, line.region, targets);
            send_gather(targets[0], 1'b0);
          end
        end
      drain(2000);

      // High-water drains: interleaved 4-byte regions at stride 8
      for (int i = 0; i < 240; i++) begin
        @(core_tick);
        while (llc_queue.size() >= 2)
          @(core_tick);
        if (i < 200)
          send_line(make_line(31, i));
        if (i >= 40)
          send_line(make_line(32, i - 40));
      end
      drain(3000);

      // Column conflict, then a gather that hits
      for (int d = 0; d < 14; d++) begin
        line = make_line(33, d % 4);
        model.line_targets(line.addr, line.region, targets);
        grants_before = grants_seen;
        send_line(line);
        wait_cycles(d);
        send_gather(targets[d % targets.size()], 1'b0);
        wait_grant(grants_before, 400);
      end
      for (int i = 0; i < 64; i++) begin
        @(core_tick);
        while (llc_queue.size() >= 2)
          @(core_tick);
        send_line(make_line(33, i));
      end
      drain(2000);

      // Back-to-back groups to one line, with gathers close behind
      for (int i = 0; i < 48; i++) begin
        line = make_line(34, i % 6);
        send_line(line);
        send_line(make_line(34, i % 6));
        if ((i % 3) == 0) begin
          model.line_targets(line.addr, line.region, targets);
          wait_cycles(i % 4);
          send_gather(targets[i % targets.size()], 1'b0);
        end
        wait_cycles(2);
      end
      drain(2000);

      // Stride 0: elements of one line overlap, the later one wins
      for (int i = 0; i < 80; i++) begin
        @(core_tick);
        while (llc_queue.size() >= 2)
          @(core_tick);
        line = make_line(35 + random_below(4), random_below(3));
        send_line(line);
        if ((i % 10) == 3) begin
          model.line_targets(line.addr, line.region, targets);
          send_gather(targets[0], 1'b0);
        end
      end
      drain(2000);

      // Every slice: full buffer, chains of one line, hits among many open entries
      for (int s = 0; s < 4; s++) begin
        setup_slice_regions(s);
        for (int first = 0; first < 48; first += 12)
          slice_full(first);
        for (int first = 0; first < 16; first += 5)
          slice_twins(first);
        slice_chains();
        slice_timed_chains();
        slice_gather_all(0);
        slice_gather_all(1);
        slice_gather_chains(24);
        slice_fifo_burst();
        slice_release_rewrite(43);
        slice_release_rewrite(45);
        slice_open_hits(16);
        slice_mix(8, 150, 20);
        slice_mix(12, 100, 60, 70);
      end
      finish_run(1);
    endtask

    // =========================================================================
    // Slice cases: chains of one line, every entry in use, resets
    // =========================================================================

    // Every region here writes the slice under test (focus) only. Regions 41
    // and 44 write the DRAM lines of regions 40 and 43 with address bit 29
    // set, so that a tag compare that ignores one bit merges the two. Region
    // 45 writes eight lines in eight different columns from each line, so
    // that a group of four lanes allocates four entries with no column stall.
    task automatic setup_slice_regions(input int slice);
      bit [39:0] offset;
      focus  = slice;
      offset = 40'(64 * slice);
      set_region(40, 34'h0040_0000,  64, 40'h50_0000_0000 + offset, 256, 3);
      set_region(41, 34'h0041_0000,  64, 40'h50_2000_0000 + offset, 256, 3);
      set_region(42, 34'h0042_0000,  16, 40'h52_0000_0000 + offset,   0, 3);
      set_region(43, 34'h0043_0000,  64, 40'h53_0000_0000 + offset,   8, 3);
      set_region(44, 34'h0044_0000,  64, 40'h53_2000_0000 + offset,   8, 3);
      set_region(45, 34'h0045_0000, 256, 40'h55_0000_0000 + offset, 264, 3);
    endtask

    // Four whole DRAM lines of region 43 that every line rewrites
    function automatic line_t hot_line();
      return make_line(43, 4 * random_below(4));
    endfunction

    task automatic send_gather_for(line_t line, bit bounded);
      bit [33:0] targets[$];
      model.line_targets(line.addr, line.region, targets);
      if (targets.size() > 0)
        send_gather(targets[random_below(targets.size())], bounded);
    endtask

    function automatic void channel_pattern(int pattern);
      ch_stop[focus]     = (pattern == 0);
      ready_mode[focus]  = (pattern == 1) ? 2 : (pattern == 2) ? 1 : 0;
      ready_pct[focus]   = 15;
      stall_low[focus]   = 30;
      stall_high[focus]  = 6;
      stall_phase[focus] = 0;
    endfunction

    // Random lines and gathers on the slice while its channel cycles through
    // stopped, long stalls, sparse ready and always ready
    task automatic slice_mix(input int rounds, input int length, input int gather_pct, input int hot_pct = 35);
      line_t line;
      int    recent[$];
      int    pick;
      int    index;
      for (int round = 0; round < rounds; round++) begin
        channel_pattern(round % 4);
        for (int i = 0; i < length; i++) begin
          @(core_tick);
          if (llc_queue.size() >= 2)
            continue;
          pick = random_below(100);
          if (pick < hot_pct)
            line = hot_line();
          else if (pick < hot_pct + 10)
            line = make_line(42, random_below(16));
          else if ((pick < hot_pct + 10 + (90 - hot_pct) / 2) || (recent.size() == 0)) begin
            index = random_below(64);
            line  = make_line(40, index);
            recent.push_back(index);
            if (recent.size() > 8)
              void'(recent.pop_front());
          end
          else
            line = make_line(41, recent[random_below(recent.size())]);
          send_line(line);
          if ((gather_queue.size() == 0) && (random_below(100) < gather_pct))
            send_gather_for(line, 1'b0);
        end
      end
      channel_pattern(3);
    endtask

    // Lines of region 40 and their twins in region 41 with the channel stopped,
    // then the same lines again, so that every lane meets a full buffer
    task automatic slice_full(input int first);
      ch_stop[focus] = 1;
      send_line(make_line(40, first));
      send_line(make_line(41, first));
      for (int h = 0; h < 4; h++)
        send_line(make_line(43, 4 * h));
      send_line(make_line(40, first));
      send_line(make_line(41, first));
      send_line(make_line(40, first + 1));
      send_line(make_line(41, first + 1));
      wait_cycles(150);
      ch_stop[focus] = 0;
      drain(2000);
    endtask

    // Whole DRAM lines of region 43, each followed by its twin in region 44,
    // twice, so that every lane position meets every open entry's twin
    task automatic slice_twins(input int first);
      ch_stop[focus] = 1;
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < 10; i++) begin
          send_line(make_line(43, 4 * (first + i)));
          send_line(make_line(44, 4 * (first + i)));
          wait_llc_idle();
        end
      wait_cycles(100);
      ch_stop[focus] = 0;
      drain(2000);
    endtask

    // A gather 12 to 32 cycles after a one-entry line, so that its search
    // meets the drain taking that entry. The step of 21 against 20 entries
    // sweeps every delay over every entry.
    task automatic slice_release_race(input int trials);
      line_t  line;
      longint count_before;
      longint grants_before;
      for (int trial = 0; trial < trials; trial++) begin
        line          = make_line(43, 4 * (trial % 16));
        count_before  = lines_taken;
        grants_before = grants_seen;
        send_line(line);
        wait_line_taken(count_before, 100);
        wait_cycles(12 + trial % 21);
        send_gather_for(line, 1'b0);
        wait_grant(grants_before, 400);
        wait_cycles(4);
      end
      drain(1000);
    endtask

    // Twenty one-entry lines behind a stopped channel, then a gather to
    // each in arrival order while the channel accepts one write in four, so
    // that gathers wait on every entry as it drains
    task automatic slice_gather_all(input bit reverse);
      line_t lines[$];
      ch_stop[focus] = 1;
      for (int i = 0; i < 20; i++) begin
        lines.push_back(make_line((i < 16) ? 43 : 44, 4 * (i % 16)));
        send_line(lines[i]);
        wait_llc_idle();
      end
      wait_cycles(40);
      for (int i = 0; i < 20; i++)
        send_gather_for(lines[reverse ? 19 - i : i], 1'b0);
      wait_cycles(20);
      ready_mode[focus] = 1;
      ready_pct[focus]  = 25;
      ch_stop[focus]    = 0;
      for (int i = 0; i < 3000; i++) begin
        if (gather_queue.size() == 0)
          break;
        @(core_tick);
      end
      drain(3000);
    endtask

    // Rewrites of four whole lines 24 cycles apart behind a stopped channel,
    // so that each line holds a chain of up to five entries, then more
    // rewrites while the chains drain
    task automatic slice_timed_chains();
      line_t line;
      ch_stop[focus] = 1;
      for (int step = 0; step < 5; step++) begin
        for (int h = 0; h < 4; h++)
          send_line(make_line(43, 4 * h));
        wait_llc_idle();
        wait_cycles(24);
      end
      ready_mode[focus] = 1;
      ready_pct[focus]  = 30;
      ch_stop[focus]    = 0;
      for (int i = 0; i < 400; i++) begin
        @(core_tick);
        if ((llc_queue.size() < 2) && ((i % 6) == 0)) begin
          line = hot_line();
          send_line(line);
          if ((gather_queue.size() == 0) && ((i % 30) == 0))
            send_gather_for(line, 1'b0);
        end
      end
      drain(3000);
    endtask

    // Writes to one line keep arriving while gathers close its entries, with
    // the channel stopped, so that each line forms a chain of entries
    task automatic slice_chains();
      line_t line;
      ch_stop[focus] = 1;
      for (int step = 0; step < 6; step++)
        for (int h = 0; h < 4; h++) begin
          line = make_line(43, 4 * h);
          send_line(line);
          send_line(make_line(42, random_below(16)));
          wait_llc_idle();
          wait_cycles(2);
          if (step < 4)
            send_gather_for(line, 1'b0);
        end
      wait_cycles(100);
      ch_stop[focus] = 0;
      for (int i = 0; i < 60; i++) begin
        @(core_tick);
        if (llc_queue.size() < 2) begin
          line = hot_line();
          send_line(line);
          if ((gather_queue.size() == 0) && ((i % 5) == 0))
            send_gather_for(line, 1'b0);
        end
      end
      drain(3000);
    endtask

    // A gather to one of sixteen entries, taken 4 to 19 cycles after their
    // lines, while the older entries time out and drain ahead of it
    task automatic slice_open_hits(input int trials);
      line_t     lines[2];
      longint    count_before;
      longint    grants_before;
      for (int trial = 0; trial < trials; trial++) begin
        lines[0] = make_line(40, 2 * trial);
        lines[1] = make_line(40, 2 * trial + 1);
        count_before = lines_taken;
        send_line(lines[0]);
        send_line(lines[1]);
        wait_line_taken(count_before + 1, 100);
        wait_cycles(4 + trial);
        grants_before = grants_seen;
        send_gather_for(lines[trial % 2], 1'b0);
        wait_grant(grants_before, 400);
        drain(1000);
      end
    endtask

    // A gather taken a few cycles behind a line to its DRAM line, with
    // the channel stopped until well after, or always ready
    task automatic slice_gather_behind(input int region, input bit held);
      line_t  line;
      longint count_before;
      longint grants_before;
      for (int step = 0; step < ((region == 43) ? 15 : 120); step++) begin
        int d;
        d             = step % 15 - 1;
        line          = make_line(region, (region == 43) ? 4 * (d & 15) : step % 64);
        count_before  = lines_taken;
        grants_before = grants_seen;
        ch_stop[focus]    = held;
        send_line(line);
        if (d >= 0) begin
          wait_line_taken(count_before, 100);
          wait_cycles(d);
        end
        if (region == 43)
          send_gather_for(line, 1'b0);
        else begin
          bit [33:0] targets[$];
          model.line_targets(line.addr, line.region, targets);
          send_gather(targets[(step / 15) % targets.size()], 1'b0);
        end
        if (held) begin
          wait_cycles(60);
          if (grants_seen != grants_before)
            fail($sformatf("gather %0d cycles behind its line granted with its channel stopped", d));
          ch_stop[focus] = 0;
        end
        wait_grant(grants_before, 400);
        drain(1000);
      end
    endtask

    // A gather for each of the last four lines of a region 45 line, taken 0
    // to 14 cycles after it, so that one delay puts the gather's search right
    // behind the group that allocates the line's entry, when only the S2
    // compare with that lane can find it
    task automatic slice_bypass_sweep();
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    grants_before;
      int        trial;
      trial = 0;
      for (int element = 4; element < 8; element++)
        for (int delay = 0; delay < 15; delay++) begin
          line = make_line(45, 4 * (trial % 64));
          model.line_targets(line.addr, line.region, targets);
          count_before  = lines_taken;
          grants_before = grants_seen;
          send_line(line);
          wait_line_taken(count_before, 100);
          wait_cycles(delay);
          send_gather(targets[element], 1'b0);
          wait_grant(grants_before, 400);
          drain(1000);
          trial++;
        end
    endtask

    // With the channel stopped, zero to three one-entry lines, then two
    // region 45 lines back to back: four groups that each allocate four
    // entries in consecutive cycles, from every position of the free list
    task automatic slice_fifo_burst();
      for (int round = 0; round < 8; round++) begin
        ch_stop[focus] = 1;
        for (int i = 0; i < round % 4; i++)
          send_line(make_line(43, 4 * i));
        send_line(make_line(45, 8 * round));
        send_line(make_line(45, 8 * round + 4));
        wait_llc_idle();
        wait_cycles(60);
        ch_stop[focus] = 0;
        drain(2000);
      end
    endtask

    // Chains of three entries of one line behind a stopped channel. The
    // first entry waits at the channel and the second is closed by a gather.
    // A region 40 line then allocates four entries in one group, and the
    // third entry of the chain is closed by another gather at once, ahead of
    // the idle drain. Each gather waits on several entries and sees the older
    // ones leave first, and the third entry must wait behind the second.
    // Eleven entries a trial move the chain through the free list.
    task automatic slice_gather_chains(input int trials);
      line_t     line;
      bit [33:0] targets[$];
      longint    count_before;
      longint    gathers_before;
      longint    grants_before;
      for (int trial = 0; trial < trials; trial++) begin
        ch_stop[focus] = 1;
        grants_before  = grants_seen;
        line           = make_line(43, 4 * (trial % 16));
        model.line_targets(line.addr, line.region, targets);

        // First entry, taken by the drain and held at the channel
        count_before = lines_taken;
        send_line(line);
        wait_line_taken(count_before, 100);
        wait_cycles(40);

        // Second entry, closed by a gather
        count_before = lines_taken;
        send_line(make_line(43, 4 * (trial % 16)));
        wait_line_taken(count_before, 100);
        wait_cycles(14);
        gathers_before = gathers_taken;
        send_gather(targets[0], 1'b0);
        wait_gather_taken(gathers_before, 100);
        wait_cycles(4);

        // Four allocations in one group, then the third entry and its gather
        send_line(make_line(40, trial % 64));
        count_before = lines_taken + 1;
        send_line(make_line(43, 4 * (trial % 16)));
        wait_line_taken(count_before, 100);
        wait_cycles(2);
        gathers_before = gathers_taken;
        send_gather(targets[0], 1'b0);
        wait_gather_taken(gathers_before, 100);

        wait_cycles(30);
        if (grants_seen != grants_before)
          fail("gather on a chain granted with its channel stopped");
        ch_stop[focus] = 0;
        wait_grant(grants_before + 1, 400);
        drain(1000);
      end
    endtask

    // A line rewritten while its first entry waits for the stopped channel,
    // with the channel released 0 to 20 cycles later, so that one release
    // meets the allocation of the new entry behind it
    task automatic slice_release_rewrite(input int region);
      line_t  line;
      longint count_before;
      for (int delay = 0; delay < 21; delay++) begin
        ch_stop[focus] = 1;
        line           = make_line(region, 4 * (delay % 16));
        count_before   = lines_taken;
        send_line(line);
        wait_line_taken(count_before, 100);
        wait_cycles(40);
        count_before = lines_taken;
        send_line(make_line(region, 4 * (delay % 16)));
        wait_line_taken(count_before, 100);
        wait_cycles(delay);
        ch_stop[focus] = 0;
        drain(1000);
      end
    endtask

    // Core reset with entries pending in one slice and gathers outstanding;
    // new traffic afterwards must drain, every gather must be granted, and
    // the ports must then stay idle
    task automatic slice_reset(input int slice, input real point);
      string what;
      what = $sformatf("core reset with slice %0d entries pending at %0.1f of a clk cycle", slice, point);
      setup_slice_regions(slice);
      set_ready(0, 100);
      fork
        slice_mix(1, 120, 30);
        begin
          wait_cycles(100);
          core_reset_at(point, reset_min_ns());
        end
      join
      ch_stop[focus] = 0;
      wait_core_ready(what);
      wait_bus_ready(what);
      setup_slice_regions(slice);
      slice_mix(4, 80, 25);
      drain(3000);
      idle_window(200, 0);
      check_counters(what);
    endtask

    // =========================================================================
    // Test: AHB registers, descriptors and counters
    // =========================================================================

    task automatic check_registers(input string what);
      for (int i = 0; i < 4; i++)
        expect_read(DESC0 + 8'(4 * i), staging[i], what);
      expect_read(CMD, cmd_value, what);
    endtask

    // A counter read in traffic lies between the counts at the CMD write and at BUSY 0
    // Dropped lines and elements are counted after the input queue, so these
    // counters are bounded below only by their last reading
    task automatic counter_read_in_traffic(input int index);
      longint    low;
      bit [31:0] value;
      low = model.count_low[index];
      if ((index >= LINES_OUTSIDE) && (index <= ELEMENTS))
        low = counter_floor[index];
      counter_read(index, value);
      counter_floor[index] = value;
      if ((longint'(value) < low) || (longint'(value) > model.count_high[index]))
        fail($sformatf("counter %0d read in traffic gave %0d, expected %0d to %0d",
                       index, value, low, model.count_high[index]));
    endtask

    task automatic test_ahb();
      bit [31:0]  value;
      bit [31:0]  status;
      bit [127:0] words;
      bit [127:0] old_desc;
      bit [127:0] new_desc;
      bit         err;
      bit         done;
      ahb_op      ops[$];
      ahb_op      op;
      bit [7:0]   registers[6];
      bit [7:0]   unmapped[$];
      int         indexes[$];
      longint     count_before;
      longint     stalls;
      real        cmd_end;

      registers = '{DESC0, DESC1, DESC2, DESC3, CMD, STATUS};

      // Reset values
      for (int i = 0; i < 6; i++)
        expect_read(registers[i], 32'd0, "reset value");

      // Staging words and CMD read back
      for (int i = 0; i < 4; i++) begin
        value = random32();
        expect_write(DESC0 + 8'(4 * i), value, 1'b0, "staging write");
        staging[i] = value;
      end
      check_registers("staging read back");
      expect_write(STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");
      expect_read(STATUS, 32'd0, "STATUS after a write");

      // Op 0 completes at once and leaves the staging words
      value = {17'd0, 7'd93, 6'd0, 2'd0};
      expect_write(CMD, value, 1'b0, "op 0");
      cmd_value = value;
      expect_read(STATUS, 32'd0, "STATUS after op 0");
      check_registers("after op 0");

      // ERROR cases: size, alignment, unmapped addresses
      for (int r = 0; r < 6; r++) begin
        for (int size = 0; size < 8; size++) begin
          bit [31:0] rdata;
          bit        aborted;
          if (size == 2)
            continue;
          ahb_access(1'b1, registers[r], random32(), 3'(size), err, rdata, aborted);
          if (!err)
            fail($sformatf("write of size %0d to %h answered OKAY", size, registers[r]));
          ahb_access(1'b0, registers[r], '0, 3'(size), err, rdata, aborted);
          if (!err)
            fail($sformatf("read of size %0d from %h answered OKAY", size, registers[r]));
        end
        for (int offset = 1; offset < 4; offset++) begin
          expect_write(registers[r] + 8'(offset), random32(), 1'b1, "misaligned write");
          ahb_read(registers[r] + 8'(offset), value, err);
          if (!err)
            fail($sformatf("misaligned read of %h answered OKAY", registers[r] + 8'(offset)));
        end
      end
      unmapped = '{8'h18, 8'h1C, 8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
      foreach (unmapped[i]) begin
        expect_write(unmapped[i], random32(), 1'b1, "unmapped write");
        ahb_read(unmapped[i], value, err);
        if (!err)
          fail($sformatf("read of unmapped %h answered OKAY", unmapped[i]));
      end
      check_registers("after erroneous transfers");
      expect_read(STATUS, 32'd0, "STATUS after erroneous transfers");

      // Back-to-back transfers with an ERROR among them, idle and deselected ones
      value = random32();
      ops.delete();
      op = new(1'b1, DESC0, value,       3'd2, 2'd2, 1'b1); ops.push_back(op);
      op = new(1'b0, DESC0, '0,          3'd2, 2'd2, 1'b1); ops.push_back(op);
      op = new(1'b1, 8'h18, random32(),  3'd2, 2'd2, 1'b1); ops.push_back(op);
      op = new(1'b0, DESC0, '0,          3'd2, 2'd3, 1'b1); ops.push_back(op);
      op = new(1'b1, DESC1, random32(),  3'd2, 2'd0, 1'b1); ops.push_back(op);
      op = new(1'b1, DESC2, random32(),  3'd2, 2'd2, 1'b0); ops.push_back(op);
      op = new(1'b0, DESC2, '0,          3'd2, 2'd2, 1'b1); ops.push_back(op);
      ahb_run(ops);
      staging[0] = value;
      if (ops[0].err || ops[1].err || (ops[1].rdata != value))
        fail($sformatf("back-to-back write and read of DESC0 gave %s %h", ops[1].err ? "ERROR" : "OKAY", ops[1].rdata));
      if (!ops[2].err)
        fail("back-to-back unmapped write answered OKAY");
      if (ops[3].err || (ops[3].rdata != value))
        fail("read after an ERROR response lost");
      if (ops[4].err)
        fail("IDLE transfer answered ERROR");
      if (ops[6].err || (ops[6].rdata != staging[2]))
        fail("idle or deselected transfer changed DESC1 or DESC2");
      check_registers("after back-to-back transfers");

      // Descriptors written and read back, reserved bits included
      indexes = '{0, 17, 63, 64, 100, 127};
      foreach (indexes[i]) begin
        words = random_desc(34'(random32()), 1 + random_below(1000), 40'h60_0000_0000);
        words[120] = random_below(4) != 0;
        desc_write(indexes[i], words);
      end
      foreach (indexes[i])
        desc_read(indexes[i], words);
      desc_read(5, words);
      desc_read(126, words);

      // Counters when idle, and indices that read 0
      check_counters("when idle");
      indexes = '{6, 7, 64, 127};
      foreach (indexes[i]) begin
        counter_read(indexes[i], value);
        model.check_counter(indexes[i], value, "unused index");
      end

      // Dropped lines: never written, disabled, outside, empty window
      desc_write(41, desc_pack(34'h0041_0000, 20'd16, 40'h61_0000_0000, 24'd8, 2'd3, 1'b0, 7'd0));
      set_region(42, 34'h0042_0000, 8, 40'h62_0000_0000, 8, 3);
      set_region(43, 34'h0043_0000, 0, 40'h63_0000_0000, 8, 3);
      set_ready(0, 100);
      for (int i = 0; i < 5; i++) begin
        line_t line;
        line        = make_line(40, i);
        line.addr   = 34'h0040_0000 + 34'(i);
        send_line(line);
        send_line(make_line(41, i));
        line        = make_line(42, 0);
        line.addr   = (i == 0) ? 34'h0041_FFFF : 34'h0042_0008 + 34'(i * 37);
        send_line(line);
        send_line(make_line(43, i));
        send_line(make_line(42, i));
      end
      drain(2000);
      check_counters("after dropped lines");

      // Writes of DESC and CMD while BUSY
      set_region(44, 34'h0044_0000, 4096, 40'h64_0000_0000, 8, 3);
      for (int k = 0; k < 4; k++)
        ch_stop[k] = 1;
      for (int i = 0; i < 400; i++)
        send_line(make_line(44, i));
      stalls = llc_stall_cycles;
      for (int i = 0; i < 2000; i++) begin
        @(core_tick);
        if (llc_stall_cycles > stalls + 20)
          break;
      end
      new_desc = make_desc(34'h0045_0000, 64, 40'h65_0000_0000, 16, 2);
      write_staging(new_desc);
      value = {17'd0, 7'd45, 6'd0, 2'd1};
      op = new(1'b1, CMD, value, 3'd2, 2'd2, 1'b1);
      ops.delete();
      ops.push_back(op);
      ahb_run(ops);
      if (op.err)
        fail("CMD write refused with BUSY 0");
      cmd_value = value;
      cmd_end   = op.end_ns;
      model.commit_begin(45, new_desc);
      ahb_read(STATUS, status, err);
      if (!status[0])
        fail("BUSY not held with the channels stalled, so the writes under BUSY were not checked");
      for (int i = 0; i < 4; i++)
        expect_write(DESC0 + 8'(4 * i), random32(), 1'b1, "DESC write while BUSY");
      expect_write(CMD, {17'd0, 7'd46, 6'd0, 2'd3}, 1'b1, "CMD write while BUSY");
      check_registers("after writes while BUSY");
      ahb_read(STATUS, status, err);
      if (err || !status[0])
        fail("BUSY fell with the channels stalled");
      set_ready(0, 100);
      poll_busy(cmd_end, 1'b0, 40000.0 * clk_ns, status, done);
      if (status[1])
        fail("descriptor write under a backed-up queue reported FAILED");
      model.commit_end(45);
      region_desc[45] = new_desc;
      drain(4000);

      // Commit while lines of the region wait in the input queue
      old_desc = make_desc(34'h0046_0000, 256, 40'h66_0000_0000, 8, 3);
      new_desc = make_desc(34'h0046_0000, 256, 40'h67_0000_0000, 16, 2);
      desc_write(46, old_desc);
      for (int k = 0; k < 4; k++)
        ch_stop[k] = 1;
      // Enough lines ahead to back up the slices, few enough that region 46 gets in
      for (int i = 0; i < 40; i++)
        send_line(make_line(44, 1000 + i));
      for (int i = 0; i < 90; i++)
        send_line(make_line(46, i));
      wait_cycles(600);
      count_before = region_lines[46];
      write_staging(new_desc);
      value = {17'd0, 7'd46, 6'd0, 2'd1};
      op = new(1'b1, CMD, value, 3'd2, 2'd2, 1'b1);
      ops.delete();
      ops.push_back(op);
      ahb_run(ops);
      if (op.err)
        fail("CMD write for region 46 refused");
      cmd_value = value;
      model.commit_begin(46, new_desc);
      wait_cycles(300);
      set_ready(0, 100);
      poll_busy(op.end_ns, 1'b0, 40000.0 * clk_ns, status, done);
      model.commit_end(46);
      region_desc[46] = new_desc;
      $display("%0t ns commit in traffic: %0d lines of region 46 taken before the CMD write, %0d by BUSY 0",
               $realtime, count_before, region_lines[46]);
      if (count_before < 20)
        fail($sformatf("only %0d lines of region 46 were in the block at the commit", count_before));
      for (int i = 0; i < 40; i++)
        send_line(make_line(46, 90 + i));
      drain(4000);

      // Descriptor writes while traffic flows
      setup_typical_regions();
      typical_traffic(1, 6);
      set_ready(1, 70);
      for (int i = 0; i < 10; i++) begin
        int r;
        r = 1 + random_below(6);
        desc_write(r, random_desc(desc_win_base(region_desc[r]), desc_win_len(region_desc[r]),
                                  40'h70_0000_0000 + 40'(r) * 40'h1_0000_0000));
        desc_read(1 + random_below(6), words);
        wait_cycles(random_below(60));
      end
      traffic_on = 0;
      drain(4000);

      // Reads of the table and the counters do not hold traffic
      setup_typical_regions();
      set_ready(0, 100);
      traffic_regions = '{1};
      traffic_period  = 4;
      traffic_gather_period = 0;
      traffic_on      = 1;
      wait_cycles(50);
      stalls = llc_stall_cycles;
      desc_read(2, words);
      for (int i = 0; i < COUNTERS; i++)
        counter_read_in_traffic(i);
      if (llc_stall_cycles != stalls)
        fail($sformatf("llc_ready low for %0d cycles during table and counter reads", llc_stall_cycles - stalls));
      traffic_on = 0;
      drain(2000);

      // A core reset invalidates every descriptor and clears the counters
      for (int i = 0; i < 20; i++)
        send_line(make_line(1 + (i % 6), i));
      drain(2000);
      core_reset_at(0.5, reset_min_ns());
      wait_core_ready("core reset in the AHB test");
      wait_bus_ready("core reset in the AHB test");
      check_registers("staging after a core reset");
      expect_read(STATUS, 32'd0, "STATUS after a core reset");
      desc_read(1, words);
      desc_read(45, words);
      for (int i = 0; i < 12; i++)
        send_line(make_line(1 + (i % 6), i));
      drain(2000);
      check_counters("after a core reset");
      finish_run(1);
    endtask

    // =========================================================================
    // Test: channel backpressure
    // =========================================================================

    task automatic test_backpressure();
      setup_typical_regions();
      typical_traffic(1, 6);
      for (int k = 0; k < 4; k++) begin
        ready_mode[k] = 1;
        ready_pct[k]  = 30 + 20 * k;
      end
      wait_cycles(1500);

      set_ready(0, 100);
      for (int k = 0; k < 4; k++) begin
        ch_stop[k] = 1;
        wait_cycles(400);
        ch_stop[k] = 0;
        wait_cycles(100);
      end

      for (int k = 0; k < 4; k++) begin
        ready_mode[k]  = 2;
        stall_low[k]   = 60;
        stall_high[k]  = 20;
        stall_phase[k] = 20 * k;
      end
      wait_cycles(800);
      traffic_on = 0;
      transport_stall_cases();
      finish_run(1);
    endtask

    // =========================================================================
    // Tests: resets
    // =========================================================================

    task automatic reprogram_regions(input int first, input int last);
      for (int r = first; r <= last; r++)
        if (region_desc[r][120])
          desc_write(r, region_desc[r]);
    endtask

    // A line and a gather held through the reset are taken once it ends
    task automatic check_held_transfers(input longint lines_before, input longint gathers_before,
                                        input string what);
      wait_cycles(2);
      if ((llc_queue.size() > 0) && (lines_taken == lines_before))
        fail($sformatf("%s: held line not taken in the first cycles after the core left reset", what));
      if (gathers_taken == gathers_before)
        fail($sformatf("%s: held gather not taken in the first cycles after the core left reset", what));
    endtask

    task automatic core_reset_in_traffic(input real point, input string what);
      longint lines_before;
      longint gathers_before;
      typical_traffic(1, 3);
      set_ready(1, 60);
      wait_cycles(120 + random_below(40));
      fork
        core_reset_at(point, reset_min_ns());
        begin
          wait (rst_n === 1'b0);
          traffic_on = 0;
          send_gather(unrelated_line(), 1'b1);
          lines_before   = lines_taken;
          gathers_before = gathers_taken;
          wait (rst_n === 1'b1);
          wait_core_ready(what);
          check_held_transfers(lines_before, gathers_before, what);
        end
        begin
          wait (rst_n === 1'b0);
          core_reset_bus_watch(3.0 * hclk_ns, what);
        end
      join
      drain(3000);
      check_counters(what);
    endtask

    // Time from the CMD write to the first of back-to-back STATUS reads with BUSY 0
    task automatic busy_time(input bit [1:0] cmd_op, input int index, output real busy_ns);
      bit [127:0] words_seen;
      ahb_op      ops[$];
      ahb_op      reads[$];
      ahb_op      op;
      bit         found;
      op = new(1'b1, CMD, {17'd0, 7'(index), 6'd0, cmd_op}, 3'd2, 2'd2, 1'b1);
      ops.push_back(op);
      ahb_run(ops);
      cmd_value = op.wdata;
      found     = 0;
      busy_ns   = 0.0;
      while (!found) begin
        reads.delete();
        for (int i = 0; i < 8; i++) begin
          ahb_op read;
          read = new(1'b0, STATUS, '0, 3'd2, 2'd2, 1'b1);
          reads.push_back(read);
        end
        ahb_run(reads);
        foreach (reads[i])
          if (!found && !reads[i].err && !reads[i].rdata[0]) begin
            found   = 1;
            busy_ns = reads[i].end_ns - op.end_ns;
          end
        if (!found && ($realtime - op.end_ns > 2000.0)) begin
          fail("reference command never ended");
          return;
        end
      end
      read_staging(words_seen);
      for (int i = 0; i < 4; i++)
        staging[i] = words_seen[32*i +: 32];
    endtask

    // rst_n pulsed in each hclk cycle of a command's handshake
    task automatic reset_command_sweep();
      bit [127:0] markers;
      bit [127:0] words;
      bit [31:0]  status;
      bit [31:0]  value;
      bit         done;
      bit         err;
      ahb_op      ops[$];
      ahb_op      op;
      real        duration;
      real        busy_ns [4];
      int         steps;
      int         completed;
      int         failed;
      int         refused;

      // Reference: when BUSY falls for each kind of command
      busy_time(2'd2, 9, busy_ns[2]);
      busy_time(2'd3, 0, busy_ns[3]);
      figure("command_busy_ns", busy_ns[3]);
      duration = (busy_ns[2] > busy_ns[3]) ? busy_ns[2] : busy_ns[3];
      steps    = int'(duration / hclk_ns) + 3;

      completed = 0;
      failed    = 0;
      refused   = 0;
      for (int j = -1; j <= steps; j++) begin
        bit [1:0] cmd_op;
        int       index;
        real      point;
        cmd_op  = (j % 2 == 0) ? 2'd3 : 2'd2;
        index   = (cmd_op == 2'd3) ? 0 : 9;
        point   = 0.15 + 0.3 * ((j + 3) % 3);
        markers = random_data()[127:0];
        markers[120] = 1'b1;
        markers[63:32] |= 32'h1;
        write_staging(markers);
        op = new(1'b1, CMD, {17'd0, 7'(index), 6'd0, cmd_op}, 3'd2, 2'd2, 1'b1);
        ops.delete();
        ops.push_back(op);
        fork
          ahb_run(ops);
          begin
            // Presented at the next tick, taken one edge later
            @(bus_tick);
            #(2.0 * hclk_ns - BUS_DRIVE_NS + (j + point) * hclk_ns);
            pulse_core_reset(reset_min_ns());
          end
        join
        wait_core_ready("command sweep");
        forever begin
          ahb_read(STATUS, status, err);
          if (!err && !status[2] && !status[0])
            break;
          if ($realtime - core_reset_rise_ns > 40000.0 * clk_ns) begin
            fail($sformatf("command sweep step %0d: STATUS %h, deadlock", j, status));
            break;
          end
        end
        read_staging(words);
        if (op.err) begin
          refused++;
          if (status[1] || (words != markers))
            fail($sformatf("command sweep step %0d: refused CMD write changed STATUS %h or staging", j, status));
        end
        else begin
          cmd_value = op.wdata;
          if (status[1]) begin
            failed++;
            if (words != markers)
              fail($sformatf("command sweep step %0d: FAILED command changed the staging words", j));
            if (core_reset_fall_ns > op.end_ns + busy_ns[cmd_op] + 2.0 * hclk_ns)
              fail($sformatf("command sweep step %0d: FAILED for a reset %0.2f ns after the CMD write, BUSY falls after %0.2f ns",
                             j, core_reset_fall_ns - op.end_ns, busy_ns[cmd_op]));
          end
          else begin
            // A command racing the core reset may complete or fail; a completed one must be whole
            completed++;
            if ((cmd_op == 2'd3) && (words[127:32] != '0))
              fail($sformatf("command sweep step %0d: completed counter read left DESC1 to DESC3 at %h", j, words[127:32]));
            if ((cmd_op == 2'd2) && words[120])
              fail($sformatf("command sweep step %0d: completed read of an unwritten descriptor shows it valid", j));
          end
        end
        for (int i = 0; i < 4; i++)
          staging[i] = words[32*i +: 32];
        value = {17'd0, 7'd1, 6'd0, 2'd0};
        expect_write(CMD, value, 1'b0, "op 0 after the sweep step");
        cmd_value = value;
        expect_read(STATUS, 32'd0, "FAILED cleared by a CMD write");
      end
      $display("%0t ns command sweep: %0d steps, %0d FAILED, %0d completed, %0d refused",
               $realtime, steps + 2, failed, completed, refused);
      if (failed == 0)
        fail("command sweep: no command was cut off by the core reset");
    endtask

    // Both resets at given delays and lengths, then the first access on every port
    task automatic reset_pair(input string what, input bit use_core, input real core_delay, input real core_length,
                              input bit use_bus, input real bus_delay, input real bus_length);
      bit [31:0] marker;
      longint    lines_before;
      longint    gathers_before;
      longint    lines_at_bus_reset;
      typical_traffic(1, 4);
      set_ready(1, 70);
      wait_cycles(100);
      marker = random32();
      fork
        begin
          if (use_core) begin
            #(core_delay);
            pulse_core_reset(core_length);
          end
        end
        begin
          if (use_bus) begin
            #(bus_delay);
            hresetn = 1'b0;
            bus_idle();
            lines_at_bus_reset = lines_taken;
            #(bus_length);
            @(bus_tick);
            hresetn = 1'b1;
            bus_reset_rise_ns = $realtime;
            for (int i = 0; i < 4; i++)
              staging[i] = '0;
            cmd_value = '0;
            if (!use_core && (lines_taken == lines_at_bus_reset))
              fail($sformatf("%s: no line taken while hresetn was low", what));
          end
        end
        begin
          if (use_bus) begin
            #(bus_delay + 0.001);
            first_bus_access(marker, what);
          end
        end
        begin
          if (use_core) begin
            #(core_delay + 0.001);
            traffic_on = 0;
            send_gather(unrelated_line(), 1'b1);
            lines_before   = lines_taken;
            gathers_before = gathers_taken;
            wait (rst_n === 1'b1);
            wait_core_ready(what);
            check_held_transfers(lines_before, gathers_before, what);
          end
        end
      join
      wait_bus_ready(what);
      if (use_bus && ($realtime - bus_reset_rise_ns > bus_exit_ns() + (use_core ? core_exit_ns() : 0.0) + 4.0 * hclk_ns))
        fail($sformatf("%s: AHB side answered OKAY only %0.2f ns after hresetn rose", what, $realtime - bus_reset_rise_ns));
      if (use_bus)
        check_bus_reset_values(what);
      else
        check_registers(what);
      traffic_on = 0;
      drain(3000);
      if (use_core) begin
        check_counters(what);
        reprogram_regions(1, 11);
      end
    endtask

    task automatic reset_pairs();
      real length;
      length = reset_min_ns();
      reset_pair("core reset alone at its minimum", 1, 0.0, length, 0, 0.0, 0.0);
      reset_pair("AHB reset alone at its minimum", 0, 0.0, 0.0, 1, 0.0, length);
      reset_pair("both resets together", 1, 0.0, length, 1, 0.0, length);
      reset_pair("core reset released first", 1, 0.0, length, 1, 0.5 * hclk_ns, length + 3.0 * hclk_ns);
      reset_pair("AHB reset released first", 1, 1.3, length + 10.0 * clk_ns, 1, 0.0, length);
      reset_pair("overlapping resets", 1, 0.8 * length, length, 1, 0.0, length);
    endtask

    // rst_n at idle after 80 lines, with a lone gather as the first
    // transfer after it. Lines of 1-byte elements then hold back the
    // descriptor read of a line of region 1, so a gather sent behind that
    // line has its first answers long before the line's write.
    task automatic idle_reset_gather(input real point);
      string     what;
      line_t     line;
      longint    lines_before;
      longint    grants_before;
      bit [33:0] targets[$];
      what = $sformatf("core reset at idle at %0.1f of a clk cycle", point);
      setup_typical_regions();
      set_ready(0, 100);
      for (int i = 0; i < 80; i++)
        send_line(make_line(1 + i % 6, i));
      drain(3000);
      idle_window(100, 0);
      core_reset_at(point, reset_min_ns());
      wait_core_ready(what);
      wait_bus_ready(what);
      setup_typical_regions();

      grants_before = grants_seen;
      send_gather(unrelated_line(), 1'b1);
      wait_grant(grants_before, 100);
      wait_cycles(20);

      lines_before  = lines_taken;
      grants_before = grants_seen;
      for (int i = 0; i < 20; i++)
        send_line(make_line(4, i));
      line = make_line(1, 9);
      send_line(line);
      wait_line_taken(lines_before + 20, 200);
      model.line_targets(line.addr, line.region, targets);
      send_gather(targets[0], 1'b0);
      wait_grant(grants_before, 600);
      drain(3000);
      check_counters(what);
    endtask

    task automatic test_reset_core();
      real points[5];
      points = '{0.1, 0.3, 0.5, 0.7, 0.9};
      setup_typical_regions();
      foreach (points[i]) begin
        core_reset_in_traffic(points[i], $sformatf("core reset at %0.1f of a clk cycle", points[i]));
        setup_typical_regions();
      end
      reset_command_sweep();
      setup_typical_regions();
      reset_pairs();
      for (int s = 0; s < 4; s++) begin
        slice_reset(s, 0.3);
        slice_reset(s, 0.8);
      end
      idle_reset_gather(0.2);
      idle_reset_gather(0.6);
      setup_typical_regions();
      typical_traffic(1, 4);
      set_ready(1, 80);
      wait_cycles(300);
      finish_run(1);
    endtask

    // hresetn asserted 0 to 6 ns after the CMD write of a read of descriptor
    // 2, at its minimum length, so that its release meets every phase of
    // the acknowledge; then a read of descriptor 1 as the first command. CMD
    // writes get ERROR until the AHB side is out of reset and the old
    // handshake has ended, and the first one answered OKAY must return
    // descriptor 1.
    task automatic reset_after_command();
      ahb_op      ops[$];
      ahb_op      op;
      bit [127:0] words;
      bit [31:0]  status;
      bit [31:0]  value;
      bit         err;
      bit         done;
      real        cmd_end;
      int         tries;
      for (int step = 0; step < 40; step++) begin
        op = new(1'b1, CMD, {17'd0, 7'd2, 6'd0, 2'd2}, 3'd2, 2'd2, 1'b1);
        ops.delete();
        ops.push_back(op);
        ahb_run(ops);
        if (op.err) begin
          fail("descriptor read refused before the AHB reset");
          continue;
        end
        #(0.15 * step);
        hresetn = 1'b0;
        bus_idle();
        #(reset_min_ns());
        @(bus_tick);
        hresetn = 1'b1;
        bus_reset_rise_ns = $realtime;
        for (int i = 0; i < 4; i++)
          staging[i] = '0;
        cmd_value = '0;

        value = {17'd0, 7'd1, 6'd0, 2'd2};
        tries = 0;
        do begin
          ahb_write(CMD, value, err);
          tries++;
        end while (err && (tries < 200));
        if (err) begin
          fail($sformatf("AHB reset %0.2f ns after a command: CMD write still refused after %0d tries",
                         0.15 * step, tries));
          continue;
        end
        cmd_value = value;
        ahb_read(STATUS, status, err);
        cmd_end = $realtime;
        poll_busy(cmd_end, 1'b0, 40000.0 * clk_ns, status, done);
        if (status[1])
          fail($sformatf("AHB reset %0.2f ns after a command: the next command reported FAILED", 0.15 * step));
        read_staging(words);
        for (int i = 0; i < 4; i++)
          staging[i] = words[32*i +: 32];
        if ((words[120] != model.desc_valid[1]) || (model.desc_written[1] && (words != model.desc[1])))
          fail($sformatf("AHB reset %0.2f ns after a command: descriptor 1 read as %h, expected %h",
                         0.15 * step, words, model.desc[1]));
      end
    endtask

    // hresetn asserted in each hclk cycle after the CMD write of a write of
    // descriptor 7. An AHB reset cancels no command whose CMD write has
    // completed, so the descriptor must read as the new value, and never as
    // a mix of old and new words.
    task automatic bus_reset_in_commits(input int first_area, input string what);
      bit [127:0] old_desc;
      bit [127:0] new_desc;
      bit [127:0] words;
      ahb_op      ops[$];
      ahb_op      op;
      bit [31:0]  status;
      bit         err;
      bit         done;
      real        busy_start;
      real        point;
      int         taken;

      taken = 0;
      for (int j = 0; j < 12; j++) begin
        old_desc = region_desc[7];
        new_desc = random_desc(34'h0007_0000, 64, 40'h07_0000_0000 + 40'(first_area + j + 1) * 40'h1000_0000);
        new_desc[120] = 1'b1;
        write_staging(new_desc);
        op = new(1'b1, CMD, {17'd0, 7'd7, 6'd0, 2'd1}, 3'd2, 2'd2, 1'b1);
        ops.delete();
        ops.push_back(op);
        ahb_run(ops);
        if (op.err)
          fail($sformatf("%s: descriptor write refused before the AHB reset", what));
        else
          model.commit_begin(7, new_desc);
        point = 0.8 * hclk_ns * j + 0.37;
        #(point);
        hresetn = 1'b0;
        bus_idle();
        #(reset_min_ns());
        @(bus_tick);
        hresetn = 1'b1;
        bus_reset_rise_ns = $realtime;
        for (int i = 0; i < 4; i++)
          staging[i] = '0;
        cmd_value = '0;
        wait_bus_ready(what);
        ahb_read(STATUS, status, err);
        // A command that the core domain took keeps BUSY until its handshake ends
        if (status[0]) begin
          busy_start = $realtime;
          poll_busy(busy_start, 1'b0, 40000.0 * clk_ns, status, done);
          $display("%0t ns step %0d: BUSY fell %0.2f ns after the AHB side answered", $realtime, j, $realtime - busy_start);
        end
        check_bus_reset_values(what);
        desc_read(7, words);
        if (op.err) begin
          if (words != old_desc)
            fail($sformatf("%s: refused descriptor write changed descriptor 7 to %h", what, words));
          region_desc[7] = words;
        end
        else if (words == new_desc) begin
          model.commit_resolve(7, 1);
          region_desc[7] = new_desc;
          taken++;
        end
        else if (words == old_desc) begin
          fail($sformatf("%s: descriptor 7 still reads %h after hresetn fell %0.2f ns after its CMD write, write lost",
                         what, words, point));
          model.commit_resolve(7, 0);
        end
        else begin
          fail($sformatf("%s: descriptor 7 reads %h after hresetn fell %0.2f ns after its CMD write, neither %h nor %h",
                         what, words, point, old_desc, new_desc));
          model.commit_resolve(7, 1);
          desc_write(7, new_desc);
        end
      end
      $display("%0t ns %s: %0d of 12 made", $realtime, what, taken);
    endtask

    // With clk well below hclk the core domain takes a command several hclk
    // cycles after its request rose. The clock is changed between commands,
    // with the traffic running.
    task automatic slow_clock_commits();
      real run_clk_ns;
      run_clk_ns = clk_ns;
      clk_ns     = slow_clk_ns;
      wait_cycles(2);
      bus_reset_in_commits(12, $sformatf("AHB reset in descriptor writes with clk at %0.2f ns", clk_ns));
      clk_ns = run_clk_ns;
      wait_cycles(2);
    endtask

    // =========================================================================
    // AHB side leaving reset
    // =========================================================================

    // hresetn at its minimum length, released at a point of an hclk cycle,
    // then STATUS reads and staging writes back to back from the first cycle
    // on. The two-flop reset synchronizer keeps the AHB side in reset over
    // the first two cycles. After the first OKAY no STATUS read may get
    // ERROR, and once STATUS shows BUSY 0 no staging write may be refused.
    task automatic bus_exit_trial(input int trial, input real release_point, input bit [1:0] cmd_op,
                                  output int first_okay);
      string     what;
      ahb_op     ops[$];
      ahb_op     op;
      bit [31:0] expected [4];
      bit [31:0] status;
      bit        done;
      bit        answered;
      bit        settled;
      real       edge_ns;
      real       gap_ns;
      real       exit_ns;
      int        at_cycle;
      int        word;

      case (cmd_op)
        2'd2:    what = "descriptor read in flight";
        2'd3:    what = "counter read in flight";
        default: what = "no command";
      endcase
      what = $sformatf("AHB reset exit, trial %0d (release %0.2f into hclk %0.4f ns, %s)", trial, release_point,
                       hclk_ns, what);

      // Command in flight, cut at a random point of its handshake
      gap_ns = 0.37 + 0.5 * real'(random_below(40));
      if (cmd_op != 2'd0) begin
        op = new(1'b1, CMD, {17'd0, 7'((cmd_op == 2'd2) ? 1 : random_below(COUNTERS)), 6'd0, cmd_op},
                 3'd2, 2'd2, 1'b1);
        ops.push_back(op);
        ahb_run(ops);
        if (op.err)
          fail($sformatf("%s: CMD write refused before the reset", what));
        cmd_value = op.wdata;
      end
      #(gap_ns);

      hresetn = 1'b0;
      bus_idle();
      #(reset_min_ns());
      @(posedge hclk);
      edge_ns = $realtime;
      #(release_point * hclk_ns);
      hresetn = 1'b1;
      bus_reset_rise_ns = $realtime;
      for (int i = 0; i < 4; i++) begin
        staging[i]  = '0;
        expected[i] = '0;
      end
      cmd_value = '0;

      // Transfers from the first cycle; trial 0 opens as two STATUS reads and two writes
      ops.delete();
      for (int i = 0; i < 20; i++) begin
        bit status_read;
        status_read = ((trial % 4 == 0) && (i < 4)) ? (i < 2) : random_below(2);
        if (status_read)
          op = new(1'b0, STATUS, '0, 3'd2, 2'd2, 1'b1);
        else
          op = new(1'b1, DESC0 + 8'(4 * random_below(4)), random32() | 32'h1, 3'd2, 2'd2, 1'b1);
        ops.push_back(op);
      end
      // The master presents the first address after the tick of the release cycle
      if (release_point * hclk_ns < BUS_DRIVE_NS)
        @(bus_tick);
      ahb_run(ops, 1'b1);

      answered   = 0;
      settled    = 0;
      first_okay = 0;
      foreach (ops[i]) begin
        string kind;
        kind     = ops[i].write ? $sformatf("write of DESC%0d", ops[i].addr[3:2]) : "STATUS read";
        at_cycle = int'((ops[i].end_ns - edge_ns) / hclk_ns) - (ops[i].err ? 2 : 1);
        if (ops[i].aborted || !ops[i].done)
          fail($sformatf("%s: %s at hclk %0d not answered", what, kind, at_cycle));
        else if (ops[i].err) begin
          if (!ops[i].write && (ops[i].rdata != 0))
            fail($sformatf("%s: erroneous STATUS read at hclk %0d returned %h", what, at_cycle, ops[i].rdata));
          if (!ops[i].write && answered)
            fail($sformatf("%s: STATUS read at hclk %0d answered ERROR after the AHB side had answered OKAY",
                           what, at_cycle));
          if (ops[i].write && settled)
            fail($sformatf("%s: %s at hclk %0d answered ERROR after an OKAY STATUS read with BUSY 0",
                           what, kind, at_cycle));
        end
        else begin
          if (at_cycle <= 2)
            fail($sformatf("%s: %s at hclk %0d after hresetn rose answered OKAY (%h) with the AHB side in reset",
                           what, kind, at_cycle, ops[i].write ? ops[i].wdata : ops[i].rdata));
          if (!answered)
            first_okay = at_cycle;
          answered = 1;
          if (ops[i].write) begin
            word           = ops[i].addr[3:2];
            expected[word] = ops[i].wdata;
            settled        = 1;
          end
          else begin
            status = ops[i].rdata;
            if ((status[31:1] != '0) || (status[0] && ((cmd_op == 2'd0) || settled)))
              fail($sformatf("%s: STATUS read at hclk %0d gave %h", what, at_cycle, status));
            if (!status[0])
              settled = 1;
          end
        end
      end

      // Out of reset within 8 hclk plus 6 clk cycles, an ERROR pair of cycles allowed
      exit_ns = edge_ns + real'(first_okay) * hclk_ns - bus_reset_rise_ns;
      if (!answered)
        fail($sformatf("%s: no transfer answered OKAY in %0.2f ns after hresetn rose",
                       what, $realtime - bus_reset_rise_ns));
      else if (exit_ns > 10.0 * hclk_ns + 6.0 * clk_ns)
        fail($sformatf("%s: first OKAY at hclk %0d, %0.2f ns after hresetn rose", what, first_okay, exit_ns));

      // Registers hold the OKAY writes alone, the cut command's result dropped
      poll_busy($realtime, 1'b0, 40000.0 * clk_ns, status, done);
      for (int i = 0; i < 4; i++) begin
        expect_read(DESC0 + 8'(4 * i), expected[i], what);
        staging[i] = expected[i];
      end
      expect_read(CMD,    32'd0, what);
      expect_read(STATUS, 32'd0, what);
    endtask

    // Trials over four hclk periods, the three kinds of command state and
    // six release points, with the traffic running
    task automatic bus_exit_trials();
      real        periods[4];
      real        points[6];
      bit [1:0]   commands[3];
      real        run_hclk_ns;
      int         trial;
      int         exit_cycle;
      int         earliest;
      int         latest;
      periods     = '{2.2222, 2.5, 2.9, 3.4};
      points      = '{0.02, 0.11, 0.3, 0.5, 0.72, 0.93};
      commands    = '{2'd0, 2'd3, 2'd2};
      run_hclk_ns = hclk_ns;
      typical_traffic(2, 0);
      set_ready(1, 80);
      trial    = 0;
      earliest = 1000;
      latest   = 0;
      foreach (periods[h]) begin
        hclk_ns = periods[h];
        @(bus_tick);
        foreach (commands[c])
          for (int k = 0; k < 3; k++) begin
            bus_exit_trial(trial, points[(h + c + 2 * k) % 6], commands[c], exit_cycle);
            earliest = (exit_cycle < earliest) ? exit_cycle : earliest;
            latest   = (exit_cycle > latest) ? exit_cycle : latest;
            trial++;
          end
      end
      hclk_ns = run_hclk_ns;
      @(bus_tick);
      traffic_on = 0;
      $display("%0t ns AHB reset exit: %0d trials, first OKAY in hclk cycle %0d to %0d after the release",
               $realtime, trial, earliest, latest);
    endtask

    task automatic test_reset_ahb();
      real        points[5];
      ahb_op      ops[$];
      ahb_op      op;
      bit [31:0]  marker;
      longint     lines_before;

      points = '{0.1, 0.3, 0.5, 0.7, 0.9};
      setup_typical_regions();
      set_region(7, 34'h0007_0000, 64, 40'h07_0000_0000, 8, 3);
      typical_traffic(1, 4);
      traffic_regions.push_back(7);
      set_ready(1, 70);

      // AHB reset in mid-traffic, at points of an hclk cycle, transfers in flight
      foreach (points[p]) begin
        ops.delete();
        for (int i = 0; i < 10; i++) begin
          op = new(i % 2, DESC0 + 8'(4 * (i % 4)), random32(), 3'd2, 2'd2, 1'b1);
          ops.push_back(op);
        end
        marker       = random32();
        lines_before = lines_taken;
        fork
          ahb_run(ops);
          bus_reset_at(points[p], reset_min_ns());
          begin
            wait (hresetn === 1'b0);
            #0.001;
            first_bus_access(marker, $sformatf("AHB reset at %0.1f of an hclk cycle", points[p]));
          end
        join
        if (lines_taken == lines_before)
          fail("core traffic stopped during an AHB reset");
        wait_bus_ready("AHB reset in traffic");
        if ($realtime - bus_reset_rise_ns > bus_exit_ns() + 4.0 * hclk_ns)
          fail($sformatf("AHB side answered OKAY only %0.2f ns after hresetn rose", $realtime - bus_reset_rise_ns));
        check_bus_reset_values("AHB reset in traffic");
        wait_cycles(50);
      end

      // AHB reset during descriptor writes, at the run's clocks and with a slow clk
      bus_reset_in_commits(0, "AHB reset in descriptor writes");
      slow_clock_commits();

      traffic_on = 0;
      drain(3000);
      reset_after_command();
      reset_pairs();
      bus_exit_trials();
      finish_run(1);
    endtask

    task automatic test_reset_ahb_exit();
      setup_typical_regions();
      bus_exit_trials();
      finish_run(1);
    endtask

    task automatic test_reset_ahb_commit();
      setup_typical_regions();
      set_region(7, 34'h0007_0000, 64, 40'h07_0000_0000, 8, 3);
      typical_traffic(1, 4);
      traffic_regions.push_back(7);
      set_ready(1, 70);
      bus_reset_in_commits(0, "AHB reset in descriptor writes");
      slow_clock_commits();
      traffic_on = 0;
      finish_run(1);
    endtask

    // =========================================================================
    // Test: gathers after held descriptor reads
    // =========================================================================

    task automatic test_held_reads();
      gather_after_held_reads();
      finish_run(1);
    endtask

    // =========================================================================
    // Test: random mix
    // =========================================================================

    task automatic test_random();
      bit [127:0] words;
      bit [31:0]  value;
      setup_typical_regions();
      for (int r = 7; r <= 11; r++)
        desc_write(r, random_desc(34'(r) << 16, 16 + random_below(500), 40'h80_0000_0000 + 40'(r) * 40'h1_0000_0000));
      traffic_regions.delete();
      for (int r = 1; r <= 11; r++)
        traffic_regions.push_back(r);

      for (int epoch = 0; epoch < 10; epoch++) begin
        traffic_period        = 1 + random_below(6);
        traffic_gather_period = random_below(9);
        traffic_on            = 1;
        for (int k = 0; k < 4; k++) begin
          ready_mode[k]  = random_below(3);
          ready_pct[k]   = 20 + random_below(81);
          stall_low[k]   = 10 + random_below(190);
          stall_high[k]  = 5 + random_below(45);
          stall_phase[k] = 0;
          ch_stop[k]     = 0;
        end
        case (epoch)
          4: begin
            core_reset_at(0.05 + 0.9 * real'(random_below(100)) / 100.0,
                          reset_min_ns() + real'(random_below(20)) * clk_ns);
            wait_core_ready("random core reset");
            wait_bus_ready("random core reset");
            reprogram_regions(1, 11);
          end
          7: begin
            bus_reset_at(0.05 + 0.9 * real'(random_below(100)) / 100.0,
                         reset_min_ns() + real'(random_below(8)) * hclk_ns);
            wait_bus_ready("random AHB reset");
            check_bus_reset_values("random AHB reset");
          end
          default:
            case (random_below(4))
              0: begin
                int r;
                r = 1 + random_below(11);
                desc_write(r, random_desc(desc_win_base(region_desc[r]), desc_win_len(region_desc[r]),
                                          40'h90_0000_0000 + 40'(r) * 40'h1_0000_0000));
              end
              1: counter_read_in_traffic(random_below(COUNTERS));
              2: desc_read(1 + random_below(11), words);
              default: ;
            endcase
        endcase
        wait_cycles(300 + random_below(200));
      end
      traffic_on = 0;
      finish_run(1);
    endtask

  endclass

  swb_bench bench;

  // =========================================================================
  // Run
  // =========================================================================

  initial begin : main
    $timeformat(-9, 3, "", 0);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    clk_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", clk_ns));
    hclk_ns = 2.2222;
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    hclk_phase_ns = 0.131;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    watchdog_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    slow_clk_ns = 5.0;
    void'($value$plusargs("slow_clk_ns=%f", slow_clk_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;

    // Bench state, set in full because the simulator may start it at random
    model               = new();
    bench               = new();
    tests_ready         = 0;
    cycle               = 0;
    bus_cycle           = 0;
    llc_taken           = 0;
    gather_taken        = 0;
    lines_taken         = 0;
    last_line_edge      = -1;
    gathers_taken       = 0;
    last_gather_edge    = -1;
    grants_seen         = 0;
    last_grant_edge     = -1;
    channel_writes_seen = 0;
    focus               = 0;
    watch_line          = '0;
    watch_edge          = -1;
    llc_stall_cycles    = 0;
    channel_stall_cycles = 0;
    core_resets         = 0;
    bus_resets          = 0;
    bus_reset_edges     = 0;
    core_reset_since_sample = 0;
    core_reset_fall_ns  = 0.0;
    core_reset_rise_ns  = 0.0;
    bus_reset_rise_ns   = 0.0;
    s_hreadyout         = 1;
    s_hresp             = 0;
    s_hrdata            = '0;
    s_hresetn           = 0;
    traffic_on          = 0;
    traffic_period      = 1;
    traffic_gather_period = 0;
    feed_on             = 0;
    feed_region         = 0;
    feed_next           = 0;
    same_edge_pairs     = 0;
    for (int i = 0; i < COUNTERS; i++)
      counter_floor[i] = 0;
    bound_check         = 0;
    command_count       = 0;
    command_max_ns      = 0.0;
    cmd_value           = '0;
    for (int i = 0; i < 4; i++)
      staging[i] = '0;
    for (int r = 0; r < 128; r++) begin
      region_desc[r]  = '0;
      region_lines[r] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      ready_mode[k]    = 0;
      ready_pct[k]     = 100;
      stall_low[k]     = 0;
      stall_high[k]    = 1;
      stall_phase[k]   = 0;
      ch_stop[k]       = 0;
      ch_offered[k]    = 0;
      ch_offer_addr[k] = '0;
      ch_offer_data[k] = '0;
      ch_offer_mask[k] = '0;
      ch_ready[k]      = 1'b1;
    end

    bus_issued          = 0;
    bus_done            = 0;

    // Inputs idle, both resets asserted
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    llc_valid        = 1'b0;
    llc_addr         = '0;
    llc_region       = '0;
    llc_data         = '0;
    gather_req_valid = 1'b0;
    gather_req_addr  = '0;
    ahb_hsel         = 1'b0;
    ahb_haddr        = '0;
    ahb_htrans       = 2'd0;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hwdata       = '0;
    // Both resets fall after time 0, so that the asynchronous resets act
    rst_n            = 1'b1;
    hresetn          = 1'b1;
    settings_ready   = 1;
    #0.2;
    rst_n            = 1'b0;
    hresetn          = 1'b0;
    core_reset_fall_ns = $realtime;
    #0.002;
    monitors_on      = 1;

    fork
      bench.traffic_process();
      bench.feed_process();
    join_none

    // Both resets at their minimum length from the start state
    #(bench.reset_min_ns());
    @(bus_tick);
    hresetn = 1'b1;
    bus_reset_rise_ns = $realtime;
    #(0.37);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
    bench.wait_core_ready("start");
    bench.wait_bus_ready("start");
    bound_check = 1;
    $display("%0t ns test %s, seed %0d, clk %0.4f ns, hclk %0.4f ns", $realtime, test_name, seed, clk_ns, hclk_ns);

    tests_ready = 1;
  end

  // Each test in its own process keeps the simulator's code per process small
  initial begin wait (tests_ready); if (test_name == "workload")     bench.test_workload();     end
  initial begin wait (tests_ready); if (test_name == "quarter")      bench.test_quarter();      end
  initial begin wait (tests_ready); if (test_name == "idle")         bench.test_idle();         end
  initial begin wait (tests_ready); if (test_name == "contiguous")   bench.test_contiguous();   end
  initial begin wait (tests_ready); if (test_name == "gather")       bench.test_gather();       end
  initial begin wait (tests_ready); if (test_name == "combine")      bench.test_combine();      end
  initial begin wait (tests_ready); if (test_name == "ahb")          bench.test_ahb();          end
  initial begin wait (tests_ready); if (test_name == "backpressure") bench.test_backpressure(); end
  initial begin wait (tests_ready); if (test_name == "reset_core")   bench.test_reset_core();   end
  initial begin wait (tests_ready); if (test_name == "reset_ahb")    bench.test_reset_ahb();    end
  initial begin wait (tests_ready); if (test_name == "reset_ahb_exit")   bench.test_reset_ahb_exit();   end
  initial begin wait (tests_ready); if (test_name == "reset_ahb_commit") bench.test_reset_ahb_commit(); end
  initial begin wait (tests_ready); if (test_name == "random")       bench.test_random();       end
  initial begin wait (tests_ready); if (test_name == "transport")    bench.test_transport();    end
  initial begin wait (tests_ready); if (test_name == "held_reads")   bench.test_held_reads();   end

  initial begin
    wait (tests_ready);
    if (!(test_name inside {"workload", "quarter", "idle", "contiguous", "gather", "combine", "ahb",
                            "backpressure", "reset_core", "reset_ahb", "reset_ahb_exit",
                            "reset_ahb_commit", "random", "transport", "held_reads"})) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    $display("%0t ns watchdog: the run did not end within %0.0f ns", $realtime, watchdog_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
