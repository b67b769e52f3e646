// ---------------------------------------------------------------------------
// swb_ref_model.sv    Reference model of the scatter writeback unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package swb_ref_pkg;

  // -------------------------------------------------------------------------
  // Descriptor fields
  // -------------------------------------------------------------------------

  localparam int COUNTERS = 6;
  localparam int LINES_ACCEPTED = 0;
  localparam int LINES_OUTSIDE  = 1;
  localparam int LINES_INVALID  = 2;
  localparam int ELEMENTS       = 3;
  localparam int CHANNEL_WRITES = 4;
  localparam int GATHERS        = 5;

  function automatic bit [127:0] desc_pack(bit [33:0] win_base, bit [19:0] win_len,
                                           bit [39:0] dram_base, bit [23:0] stride,
                                           bit [1:0] size_log2, bit enable,
                                           bit [6:0] reserved);
    return {reserved, enable, size_log2, stride, dram_base, win_len, win_base};
  endfunction

  function automatic bit [33:0] desc_win_base(bit [127:0] d);
    return d[33:0];
  endfunction

  function automatic bit [19:0] desc_win_len(bit [127:0] d);
    return d[53:34];
  endfunction

  function automatic bit [39:0] desc_dram_base(bit [127:0] d);
    return d[93:54];
  endfunction

  function automatic bit [23:0] desc_stride(bit [127:0] d);
    return d[117:94];
  endfunction

  function automatic bit [1:0] desc_size_log2(bit [127:0] d);
    return d[119:118];
  endfunction

  function automatic int bit_length(longint unsigned value);
    int n;
    n = 0;
    while (value != 0) begin
      n++;
      value >>= 1;
    end
    return n;
  endfunction

  // Region extent of the gather rules: 2^E bytes from dram_base
  function automatic int desc_extent_log2(bit [127:0] d);
    int e;
    e = bit_length(desc_win_len(d)) + 6 - int'(desc_size_log2(d)) + bit_length(desc_stride(d)) + 1;
    return (e > 40) ? 40 : e;
  endfunction

  function automatic bit extent_covers(bit [127:0] d, bit [33:0] dram_line);
    bit [33:0] first;
    bit [33:0] last;
    longint unsigned top;
    top   = longint'(desc_dram_base(d)) + (64'd1 << desc_extent_log2(d));
    first = desc_dram_base(d) >> 6;
    last  = top[39:6];
    if (first <= last)
      return (dram_line >= first) && (dram_line <= last);
    return (dram_line >= first) || (dram_line <= last);
  endfunction

  // -------------------------------------------------------------------------
  // Element writes of one line
  // -------------------------------------------------------------------------

  typedef struct packed {
    bit [39:0] address;
    bit [7:0]  value;
  } byte_write_t;

  // Returns 0 for a mapped line, 1 outside the window, 2 invalid
  function automatic int map_line(bit [127:0] d, bit valid, bit [33:0] line,
                                  bit [511:0] data, ref byte_write_t writes[$]);
    longint unsigned offset;
    longint unsigned element;
    longint unsigned size;
    longint unsigned address;
    writes.delete();
    if (!valid)
      return 2;
    if ((longint'(line) < longint'(desc_win_base(d))) ||
        (longint'(line) >= longint'(desc_win_base(d)) + longint'(desc_win_len(d))))
      return 1;
    size = 64'd1 << desc_size_log2(d);
    for (int b = 0; b < 64; b++) begin
      byte_write_t w;
      offset  = (longint'(line) - longint'(desc_win_base(d))) * 64 + b;
      element = offset / size;
      address = longint'(desc_dram_base(d)) + element * longint'(desc_stride(d)) + offset % size;
      w.address = address[39:0];
      w.value   = data[8*b +: 8];
      writes.push_back(w);
    end
    return 0;
  endfunction

  // -------------------------------------------------------------------------
  // Value history of one DRAM line
  // -------------------------------------------------------------------------

  // For each byte the element values are kept in arrival order with absolute
  // positions. matched_min and matched_max bound the positions that the
  // channel writes so far can end on; only matched_min decides later matches.
  class swb_dram_line;
    byte unsigned values[64][$];
    int           base[64];
    int           matched_min[64];
    int           matched_max[64];
    int           last_required[64];

    function new();
      for (int b = 0; b < 64; b++) begin
        base[b]          = 0;
        matched_min[b]   = -1;
        matched_max[b]   = -1;
        last_required[b] = -1;
      end
    endfunction

    function int count(int b);
      return base[b] + values[b].size();
    endfunction

    function void push(int b, byte unsigned value, bit optional);
      values[b].push_back(value);
      if (!optional)
        last_required[b] = count(b) - 1;
    endfunction

    function bit written(int b);
      return matched_max[b] >= last_required[b];
    endfunction

    function bit settled();
      for (int b = 0; b < 64; b++)
        if (matched_min[b] != count(b) - 1)
          return 0;
      return 1;
    endfunction

    // Drop values that no later channel write may carry
    function void compact(int b);
      while ((values[b].size() > 0) && (base[b] <= matched_min[b])) begin
        void'(values[b].pop_front());
        base[b]++;
      end
    endfunction
  endclass

  class swb_gather;
    bit [33:0] address;
    longint    accepted;
    int        need[64];
    int        bound;
    bit        hit;
  endclass

  // -------------------------------------------------------------------------
  // Model
  // -------------------------------------------------------------------------

  class swb_ref_model;
    bit [127:0]   desc[128];
    bit           desc_valid[128];
    bit           desc_written[128];
    bit           commit_open[128];
    bit [127:0]   commit_desc[128];
    swb_dram_line lines[bit [33:0]];
    swb_gather    gathers[$];
    longint       count_low[COUNTERS];
    longint       count_high[COUNTERS];
    int           errors;
    int           quiet;

    // Gather figures
    int           miss_count;
    int           miss_latency_max;
    int           hit_count;
    int           hit_latency_max;
    int           free_count;
    int           free_latency_max;
    int           waived_count;
    int           last_latency;
    bit           last_hit;

    function new();
      errors = 0;
      quiet  = 0;
      for (int r = 0; r < 128; r++) begin
        desc[r]         = '0;
        commit_desc[r]  = '0;
        desc_valid[r]   = 0;
        desc_written[r] = 0;
        commit_open[r]  = 0;
      end
      clear_counters();
      clear_figures();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("%0t ns MISMATCH %s", $realtime, message);
      else if (errors == 41) begin
        $display("%0t ns MISMATCH further mismatches not printed", $realtime);
        $display("BENCH FAIL %0d mismatches", errors);
        $finish;
      end
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
    endfunction

    function void clear_figures();
      miss_count       = 0;
      miss_latency_max = 0;
      hit_count        = 0;
      hit_latency_max  = 0;
      free_count       = 0;
      free_latency_max = 0;
      waived_count     = 0;
      last_latency     = -1;
      last_hit         = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    // Core reset loses lines, element writes, gathers, descriptors and counters
    function void core_reset();
      lines.delete();
      gathers.delete();
      for (int r = 0; r < 128; r++) begin
        desc_valid[r]   = 0;
        desc_written[r] = 0;
        commit_open[r]  = 0;
      end
      clear_counters();
    endfunction

    // -----------------------------------------------------------------------
    // Descriptor commits
    // -----------------------------------------------------------------------

    // Between the CMD write and the BUSY 0 read a line may use either mapping
    function void commit_begin(int r, bit [127:0] value);
      commit_open[r] = 1;
      commit_desc[r] = value;
    endfunction

    function void commit_end(int r);
      if (!commit_open[r])
        return;
      commit_open[r]  = 0;
      desc[r]         = commit_desc[r];
      desc_valid[r]   = commit_desc[r][120];
      desc_written[r] = 1;
    endfunction

    // A commit cut off by a core reset, or left unreported by an AHB reset
    function void commit_resolve(int r, bit taken);
      if (!commit_open[r])
        return;
      if (taken)
        commit_end(r);
      else
        commit_open[r] = 0;
    endfunction

    // -----------------------------------------------------------------------
    // LLC port
    // -----------------------------------------------------------------------

    function void add_count(int index, longint low, longint high);
      count_low[index]  += low;
      count_high[index] += high;
    endfunction

    function void push_writes(ref byte_write_t writes[$], input bit optional);
      foreach (writes[i]) begin
        bit [33:0] line;
        int        b;
        line = writes[i].address[39:6];
        b    = writes[i].address[5:0];
        if (!lines.exists(line))
          lines[line] = new();
        lines[line].push(b, writes[i].value, optional);
      end
    endfunction

    function void line_accepted(bit [33:0] line, bit [6:0] region, bit [511:0] data);
      byte_write_t old_writes[$];
      byte_write_t new_writes[$];
      int          old_kind;
      int          new_kind;
      longint      old_counts[3];
      longint      new_counts[3];
      longint      size_old;
      longint      size_new;

      add_count(LINES_ACCEPTED, 1, 1);
      old_kind = map_line(desc[region], desc_valid[region], line, data, old_writes);
      size_old = 64'd1 << desc_size_log2(desc[region]);
      if (!commit_open[region]) begin
        case (old_kind)
          0: add_count(ELEMENTS, 64 / size_old, 64 / size_old);
          1: add_count(LINES_OUTSIDE, 1, 1);
          default: add_count(LINES_INVALID, 1, 1);
        endcase
        push_writes(old_writes, 0);
        return;
      end

      // Commit in progress: either mapping, the counters as ranges
      new_kind = map_line(commit_desc[region], commit_desc[region][120], line, data, new_writes);
      size_new = 64'd1 << desc_size_log2(commit_desc[region]);
      old_counts[0] = (old_kind == 0) ? 64 / size_old : 0;
      old_counts[1] = (old_kind == 1) ? 1 : 0;
      old_counts[2] = (old_kind == 2) ? 1 : 0;
      new_counts[0] = (new_kind == 0) ? 64 / size_new : 0;
      new_counts[1] = (new_kind == 1) ? 1 : 0;
      new_counts[2] = (new_kind == 2) ? 1 : 0;
      add_count(ELEMENTS,      (old_counts[0] < new_counts[0]) ? old_counts[0] : new_counts[0],
                               (old_counts[0] > new_counts[0]) ? old_counts[0] : new_counts[0]);
      add_count(LINES_OUTSIDE, (old_counts[1] < new_counts[1]) ? old_counts[1] : new_counts[1],
                               (old_counts[1] > new_counts[1]) ? old_counts[1] : new_counts[1]);
      add_count(LINES_INVALID, (old_counts[2] < new_counts[2]) ? old_counts[2] : new_counts[2],
                               (old_counts[2] > new_counts[2]) ? old_counts[2] : new_counts[2]);
      push_writes(old_writes, 1);
      push_writes(new_writes, 1);
    endfunction

    // DRAM lines that a line would write with the current table
    function void line_targets(bit [33:0] line, bit [6:0] region, ref bit [33:0] targets[$]);
      byte_write_t writes[$];
      bit          seen[bit [33:0]];
      targets.delete();
      void'(map_line(desc[region], desc_valid[region], line, '0, writes));
      foreach (writes[i])
        if (!seen.exists(writes[i].address[39:6])) begin
          seen[writes[i].address[39:6]] = 1;
          targets.push_back(writes[i].address[39:6]);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Channel ports
    // -----------------------------------------------------------------------

    function void channel_write(int channel, bit [33:0] line, bit [511:0] data, bit [63:0] mask);
      swb_dram_line record;
      add_count(CHANNEL_WRITES, 1, 1);
      if (line[1:0] != channel[1:0])
        fail($sformatf("ch%0d write to line %h of channel %0d", channel, line, line[1:0]));
      if (mask == '0)
        fail($sformatf("ch%0d write to line %h with an empty mask", channel, line));
      if (!lines.exists(line)) begin
        if (mask != '0)
          fail($sformatf("ch%0d write to line %h mask %h: no element write is pending there",
                         channel, line, mask));
        return;
      end
      record = lines[line];
      for (int b = 0; b < 64; b++) begin
        byte unsigned value;
        int           first;
        int           last;
        if (!mask[b])
          continue;
        value = data[8*b +: 8];
        first = -1;
        last  = -1;
        for (int j = record.matched_min[b] + 1; j < record.count(b); j++) begin
          if (j < record.base[b])
            continue;
          if (record.values[b][j - record.base[b]] == value) begin
            if (first < 0)
              first = j;
            last = j;
          end
        end
        if (first < 0) begin
          string history;
          history = "";
          foreach (record.values[b][i])
            history = {history, $sformatf(" %02h", record.values[b][i])};
          fail($sformatf("ch%0d line %h byte %0d value %02h is not a later element value (after position %0d; values from %0d:%s)",
                         channel, line, b, value, record.matched_min[b], record.base[b], history));
          continue;
        end
        record.matched_min[b] = first;
        record.matched_max[b] = last;
        record.compact(b);
      end
      if (record.settled()) begin
        foreach (gathers[i])
          if (gathers[i].address == line)
            for (int b = 0; b < 64; b++)
              gathers[i].need[b] = -1;
        lines.delete(line);
      end
    endfunction

    // -----------------------------------------------------------------------
    // Gathers
    // -----------------------------------------------------------------------

    function bit line_pending(bit [33:0] line);
      if (!lines.exists(line))
        return 0;
      for (int b = 0; b < 64; b++)
        if (!lines[line].written(b))
          return 1;
      return 0;
    endfunction

    // bounded: the test states that the contention-free latency bound applies
    function void gather_accepted(bit [33:0] line, longint at_edge, bit bounded);
      swb_gather g;
      g          = new();
      g.address  = line;
      g.accepted = at_edge;
      g.hit      = line_pending(line);
      for (int b = 0; b < 64; b++)
        g.need[b] = lines.exists(line) ? lines[line].last_required[b] : -1;
      if (gathers.size() >= 4)
        fail($sformatf("gather for %h accepted with %0d outstanding", line, gathers.size()));
      g.bound = 0;
      if (bounded && (gathers.size() == 0))
        g.bound = g.hit ? 10 : 6;
      gathers.push_back(g);
    endfunction

    // A stalled channel is contention for gathers to its lines
    function void channel_ready(int channel, bit ready);
      if (ready)
        return;
      foreach (gathers[i])
        if ((gathers[i].bound != 0) && (gathers[i].address[1:0] == channel[1:0])) begin
          gathers[i].bound = 0;
          waived_count++;
        end
    endfunction

    function void gather_granted(longint at_edge);
      swb_gather g;
      int        latency;
      add_count(GATHERS, 1, 1);
      if (gathers.size() == 0) begin
        fail("gather grant with no gather outstanding");
        return;
      end
      g       = gathers.pop_front();
      latency = int'(at_edge - g.accepted);
      for (int b = 0; b < 64; b++) begin
        if (g.need[b] < 0)
          continue;
        if (!lines.exists(g.address) || (lines[g.address].matched_max[b] < g.need[b])) begin
          fail($sformatf("gather for %h (accepted at edge %0d) granted at edge %0d before byte %0d of an older element write was on the channel",
                         g.address, g.accepted, at_edge, b));
          break;
        end
      end
      last_latency = latency;
      last_hit     = g.hit;
      if (g.bound == 0) begin
        free_count++;
        if (latency > free_latency_max)
          free_latency_max = latency;
        return;
      end
      if (g.hit) begin
        hit_count++;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
      end
      else begin
        miss_count++;
        if (latency > miss_latency_max)
          miss_latency_max = latency;
      end
      if (latency > g.bound)
        fail($sformatf("gather %s for %h accepted at edge %0d granted in cycle %0d, bound %0d",
                       g.hit ? "hit" : "miss", g.address, g.accepted, latency, g.bound));
    endfunction

    // -----------------------------------------------------------------------
    // Idle checks
    // -----------------------------------------------------------------------

    function int unwritten_bytes(bit report);
      int missing;
      missing = 0;
      foreach (lines[line])
        for (int b = 0; b < 64; b++)
          if (!lines[line].written(b)) begin
            missing++;
            if (report && (missing <= 8))
              fail($sformatf("byte %0d of line %h: last value %02h (position %0d) never written, last match %0d",
                             b, line, lines[line].values[b][lines[line].values[b].size() - 1],
                             lines[line].last_required[b], lines[line].matched_max[b]));
          end
      return missing;
    endfunction

    function void final_check();
      int missing;
      missing = unwritten_bytes(1);
      if (missing > 0)
        fail($sformatf("%0d bytes never received their last value", missing));
      if (gathers.size() != 0)
        fail($sformatf("%0d gathers never granted, oldest for %h accepted at edge %0d",
                       gathers.size(), gathers[0].address, gathers[0].accepted));
    endfunction

    function void check_counter(int index, bit [31:0] value, string when);
      longint low;
      longint high;
      longint seen;
      if (index >= COUNTERS) begin
        if (value != 0)
          fail($sformatf("counter %0d reads %0d, expected 0 %s", index, value, when));
        return;
      end
      low  = count_low[index];
      high = count_high[index];
      seen = longint'(value);
      // Counters wrap at 2^32
      while (seen + 64'h1_0000_0000 <= high)
        seen += 64'h1_0000_0000;
      if ((seen < low) || (seen > high))
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d %s", index, value, low, high, when));
    endfunction
  endclass

endpackage
