-- ---------------------------------------------------------------------------
-- swb_messages.m    Message-level ordering model
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  LINE_COUNT:        2;    -- LLC lines accepted in one run
  GATHER_COUNT:      2;
  DRAM_LINES:        2;
  BYTE_COUNT:        2;
  SLICE_COUNT:       1;
  ENTRY_COUNT:       2;    -- combining entries per slice
  S0_DEPTH:          2;    -- S0 FIFO of a slice

  FIX_STALE_MISS:    1;    -- 0 checks results against live span records
  FIX_CLOSE_ON_HIT:  1;    -- 0 leaves a hit entry open to merges

  CHECK_LIVENESS:    0;    -- 0 leaves out the search for a reachable end

-- ===========================================================================
-- Types
-- ===========================================================================

type
  LineId:      0..LINE_COUNT-1;
  LineNumber:  0..LINE_COUNT;
  GatherId:    0..GATHER_COUNT-1;
  GatherNumber: 0..GATHER_COUNT;
  DramLine:    0..DRAM_LINES-1;
  ByteId:      0..BYTE_COUNT-1;
  ByteMask:    0..3;
  SliceId:     0..SLICE_COUNT-1;
  EntryId:     0..ENTRY_COUNT-1;
  EntryNumber: 0..ENTRY_COUNT;
  ElementCount: 0..DRAM_LINES;

  LinePhase: enum { LINE_IDLE, LINE_QUEUED, LINE_SPLIT, LINE_DONE };

  LineRecord: record
    phase:   LinePhase;
    span:    array [DramLine] of ByteMask;
    left:    ElementCount;               -- elements not yet past S2
  end;

  Element: record
    line:    LineId;
    dram:    DramLine;
    mask:    ByteMask;
  end;

  MessageKind: enum { MESSAGE_ELEMENT, MESSAGE_SEARCH };

  Message: record
    kind:    MessageKind;
    element: Element;
    gather:  GatherId;
  end;

  EntryState: enum { ENTRY_OPEN, ENTRY_CLOSED, ENTRY_DRAIN };

  Entry: record
    state:   EntryState;
    dram:    DramLine;
    valid:   array [ByteId] of boolean;
    data:    array [ByteId] of LineId;   -- value written is the line number
    named:   array [GatherId] of boolean;
    writers: array [LineId] of boolean;  -- lines merged, overwritten or not
  end;

  Slice: record
    s0:          array [0..S0_DEPTH-1] of Message;
    s0_count:    0..S0_DEPTH;
    entry:       array [EntryId] of Entry;   -- oldest first
    entry_count: EntryNumber;
  end;

  GatherPhase: enum { GATHER_IDLE, GATHER_SEARCH, GATHER_RETRY,
                      GATHER_DRAIN, GATHER_DONE };

  Result: enum { RESULT_NONE, RESULT_QUEUED, RESULT_FLIGHT, RESULT_BACK };

  Gather: record
    phase:        GatherPhase;
    dram:         DramLine;
    lines_before: LineNumber;                -- lines accepted ahead of it
    noted:        array [LineId] of boolean; -- older lines that may write it
    sent:         array [LineId] of array [SliceId] of boolean;
    result:       array [SliceId] of Result;
  end;

  ByteRecord: record
    valid:   boolean;
    line:    LineId;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  line:        array [LineId] of LineRecord;
  next_line:   LineNumber;
  next_split:  LineNumber;
  slice:       array [SliceId] of Slice;
  gather:      array [GatherId] of Gather;
  next_gather: GatherNumber;
  next_grant:  GatherNumber;

  -- checker state
  arrived:     array [DramLine] of array [ByteId] of ByteRecord;
  channel:     array [DramLine] of array [ByteId] of ByteRecord;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function has_byte(mask: ByteMask; b: ByteId): boolean;
begin
  return (b = 0 & (mask = 1 | mask = 3)) | (b = 1 & mask >= 2);
end;

function slice_of(d: DramLine): SliceId;
begin
  return d % SLICE_COUNT;
end;

function span_elements(m0: ByteMask; m1: ByteMask; s: SliceId): ElementCount;
var count: ElementCount;
begin
  count := 0;
  if slice_of(0) = s & m0 != 0 then count := count + 1; end;
  if slice_of(1) = s & m1 != 0 then count := count + 1; end;
  return count;
end;

function room_for_search(): boolean;
begin
  return forall s: SliceId do slice[s].s0_count < S0_DEPTH end;
end;

-- span check of gather g against the older lines
function span_unknown(g: GatherId): boolean;
begin
  return exists l: LineId do
    l < gather[g].lines_before & line[l].phase = LINE_QUEUED
  end;
end;

function record_overlaps(g: GatherId; l: LineId): boolean;
begin
  return l < gather[g].lines_before
       & line[l].phase = LINE_SPLIT
       & line[l].span[gather[g].dram] != 0;
end;

-- A slice's answer counts when its search entered the slice after every
-- noted line had sent its elements there.
function answer_counts(g: GatherId; s: SliceId): boolean;
begin
  if FIX_STALE_MISS = 1 then
    return forall l: LineId do !gather[g].noted[l] | gather[g].sent[l][s] end;
  else
    return !exists l: LineId do record_overlaps(g, l) end;
  end;
end;

function retry_ready(g: GatherId): boolean;
begin
  if FIX_STALE_MISS = 1 then
    return forall l: LineId do
      !gather[g].noted[l] | line[l].phase != LINE_QUEUED
    end;
  else
    return forall l: LineId do !record_overlaps(g, l) end;
  end;
end;

function room_for_retry(g: GatherId): boolean;
begin
  return forall s: SliceId do
    gather[g].result[s] != RESULT_NONE | slice[s].s0_count < S0_DEPTH
  end;
end;

function waits_on_entries(g: GatherId): boolean;
begin
  return exists s: SliceId do
    exists i: EntryId do
      i < slice[s].entry_count & slice[s].entry[i].named[g]
    end
  end;
end;

-- An unsplit line counts as writing every DRAM line, because its span is
-- chosen only when it is split.
function unsent(l: LineId; d: DramLine): boolean;
begin
  return line[l].phase = LINE_QUEUED
       | exists s: SliceId do
           (exists k: 0..S0_DEPTH-1 do
              k < slice[s].s0_count & slice[s].s0[k].kind = MESSAGE_ELEMENT
              & slice[s].s0[k].element.line = l & slice[s].s0[k].element.dram = d
            end)
         | (exists i: EntryId do
              i < slice[s].entry_count
              & slice[s].entry[i].dram = d & slice[s].entry[i].writers[l]
            end)
         end;
end;

function quiescent(): boolean;
begin
  return (forall l: LineId do line[l].phase = LINE_IDLE | line[l].phase = LINE_DONE end)
       & (forall s: SliceId do
            slice[s].s0_count = 0 & slice[s].entry_count = 0
          end)
       & next_grant = next_gather;
end;

-- search every slice without a counted answer
procedure issue_search(g: GatherId);
begin
  for s: SliceId do
    if gather[g].result[s] = RESULT_NONE then
      alias sl: slice[s] do
        sl.s0[sl.s0_count].kind := MESSAGE_SEARCH;
        sl.s0[sl.s0_count].gather := g;
        undefine sl.s0[sl.s0_count].element;
        sl.s0_count := sl.s0_count + 1;
      end;
      for l: LineId do
        if gather[g].noted[l] then
          gather[g].sent[l][s] := line[l].phase != LINE_QUEUED;
        end;
      end;
      gather[g].result[s] := RESULT_QUEUED;
    end;
  end;
  gather[g].phase := GATHER_SEARCH;
end;

procedure pop_s0(s: SliceId);
begin
  alias sl: slice[s] do
    for k: 0..S0_DEPTH-2 do
      if k + 1 < sl.s0_count then sl.s0[k] := sl.s0[k + 1]; end;
    end;
    sl.s0_count := sl.s0_count - 1;
    undefine sl.s0[sl.s0_count];
  end;
end;

procedure remove_entry(s: SliceId; i: EntryId);
begin
  alias sl: slice[s] do
    for k: EntryId do
      if k >= i & k + 1 < sl.entry_count then sl.entry[k] := sl.entry[k + 1]; end;
    end;
    sl.entry_count := sl.entry_count - 1;
    undefine sl.entry[sl.entry_count];
  end;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  for l: LineId do
    line[l].phase := LINE_IDLE;
    undefine line[l].span;
    line[l].left := 0;
  end;
  for s: SliceId do
    undefine slice[s];
    slice[s].s0_count := 0;
    slice[s].entry_count := 0;
  end;
  for g: GatherId do
    undefine gather[g];
    gather[g].phase := GATHER_IDLE;
  end;
  for d: DramLine do
    for b: ByteId do
      arrived[d][b].valid := false;
      undefine arrived[d][b].line;
      channel[d][b].valid := false;
      undefine channel[d][b].line;
    end;
  end;
  next_line := 0;
  next_split := 0;
  next_gather := 0;
  next_grant := 0;
end;

-- ===========================================================================
-- LLC port and address generator
-- ===========================================================================

rule "accept line"
  next_line < LINE_COUNT
==>
begin
  line[next_line].phase := LINE_QUEUED;
  next_line := next_line + 1;
end;

-- The span is chosen when the line is split, so it is unknown before then.
ruleset m0: ByteMask; m1: ByteMask do
  rule "split line"
    next_split < next_line
    & (m0 != 0 | m1 != 0)
    & (forall s: SliceId do
         slice[s].s0_count + span_elements(m0, m1, s) <= S0_DEPTH
       end)
  ==>
  var l: LineId;
  begin
    l := next_split;
    line[l].span[0] := m0;
    line[l].span[1] := m1;
    line[l].left := 0;

    -- elements into S0
    for d: DramLine do
      if line[l].span[d] != 0 then
        alias sl: slice[slice_of(d)] do
          sl.s0[sl.s0_count].kind := MESSAGE_ELEMENT;
          sl.s0[sl.s0_count].element.line := l;
          sl.s0[sl.s0_count].element.dram := d;
          sl.s0[sl.s0_count].element.mask := line[l].span[d];
          undefine sl.s0[sl.s0_count].gather;
          sl.s0_count := sl.s0_count + 1;
        end;
        line[l].left := line[l].left + 1;
      end;
      for b: ByteId do
        if has_byte(line[l].span[d], b) then
          arrived[d][b].valid := true;
          arrived[d][b].line := l;
        end;
      end;
    end;
    line[l].phase := LINE_SPLIT;
    next_split := next_split + 1;

    -- A known span releases the gathers whose line it misses.
    for g: GatherId do
      if gather[g].phase != GATHER_IDLE & gather[g].phase != GATHER_DONE
         & gather[g].noted[l] & line[l].span[gather[g].dram] = 0 then
        gather[g].noted[l] := false;
        undefine gather[g].sent[l];
      end;
    end;
  end;
end;

-- ===========================================================================
-- Slice: merge, allocate, search
-- ===========================================================================

ruleset s: SliceId do
  rule "S2 element"
    slice[s].s0_count > 0
    & slice[s].s0[0].kind = MESSAGE_ELEMENT
    & (slice[s].entry_count < ENTRY_COUNT
       | exists i: EntryId do
           i < slice[s].entry_count
           & slice[s].entry[i].state = ENTRY_OPEN
           & slice[s].entry[i].dram = slice[s].s0[0].element.dram
         end)
  ==>
  var e: Element;
      target: EntryNumber;
  begin
    alias sl: slice[s] do
      e := sl.s0[0].element;
      assert slice_of(e.dram) = s "element in the wrong slice";
      pop_s0(s);

      -- hit on the open entry
      target := ENTRY_COUNT;
      for i: EntryId do
        if i < sl.entry_count & sl.entry[i].state = ENTRY_OPEN
           & sl.entry[i].dram = e.dram then
          target := i;
        end;
      end;

      -- allocate on a miss
      if target = ENTRY_COUNT then
        target := sl.entry_count;
        sl.entry_count := sl.entry_count + 1;
        sl.entry[target].state := ENTRY_OPEN;
        sl.entry[target].dram := e.dram;
        for b: ByteId do
          sl.entry[target].valid[b] := false;
          undefine sl.entry[target].data[b];
        end;
        for g: GatherId do sl.entry[target].named[g] := false; end;
        for l: LineId do sl.entry[target].writers[l] := false; end;
      end;

      -- A gather waits only for writes older than itself, or continuous
      -- writes to one line would hold it forever.
      for g: GatherId do
        assert !sl.entry[target].named[g] | e.line < gather[g].lines_before
          "younger write merged into an entry a gather waits for";
      end;

      for b: ByteId do
        if has_byte(e.mask, b) then
          sl.entry[target].valid[b] := true;
          sl.entry[target].data[b] := e.line;
        end;
      end;
      sl.entry[target].writers[e.line] := true;
    end;

    -- span record ends after the last element
    line[e.line].left := line[e.line].left - 1;
    if line[e.line].left = 0 then
      line[e.line].phase := LINE_DONE;
      undefine line[e.line].span;
    end;
  end;

  rule "S1 gather search"
    slice[s].s0_count > 0 & slice[s].s0[0].kind = MESSAGE_SEARCH
  ==>
  var g: GatherId;
  begin
    alias sl: slice[s] do
      g := sl.s0[0].gather;
      assert gather[g].phase = GATHER_SEARCH & gather[g].result[s] = RESULT_QUEUED
        "search of a gather not searching";
      pop_s0(s);
      for i: EntryId do
        if i < sl.entry_count & sl.entry[i].dram = gather[g].dram then
          sl.entry[i].named[g] := true;
          if FIX_CLOSE_ON_HIT = 1 & sl.entry[i].state = ENTRY_OPEN then
            sl.entry[i].state := ENTRY_CLOSED;
          end;
        end;
      end;
      gather[g].result[s] := RESULT_FLIGHT;
    end;
  end;
end;

-- ===========================================================================
-- Drain and channel
-- ===========================================================================

ruleset s: SliceId; i: EntryId do
  rule "D0 choose"
    i < slice[s].entry_count
    & slice[s].entry[i].state != ENTRY_DRAIN
    & (forall j: EntryId do
         j >= slice[s].entry_count | slice[s].entry[j].state != ENTRY_DRAIN
       end)
    & (forall j: EntryId do
         j >= i | slice[s].entry[j].dram != slice[s].entry[i].dram
       end)
  ==>
  begin
    slice[s].entry[i].state := ENTRY_DRAIN;
  end;

  rule "channel accept"
    i < slice[s].entry_count & slice[s].entry[i].state = ENTRY_DRAIN
  ==>
  begin
    alias en: slice[s].entry[i] do
      for b: ByteId do
        if en.valid[b] then
          assert !channel[en.dram][b].valid | channel[en.dram][b].line < en.data[b]
            "channel byte out of arrival order";
          channel[en.dram][b].valid := true;
          channel[en.dram][b].line := en.data[b];
        end;
      end;
    end;
    remove_entry(s, i);
  end;
end;

-- ===========================================================================
-- Gather port
-- ===========================================================================

ruleset d: DramLine do
  rule "accept gather"
    next_gather < GATHER_COUNT & room_for_search()
  ==>
  var g: GatherId;
  begin
    g := next_gather;
    gather[g].dram := d;
    gather[g].lines_before := next_line;
    for l: LineId do
      gather[g].noted[l] := l < next_line & line[l].phase = LINE_QUEUED;
      undefine gather[g].sent[l];
    end;
    for s: SliceId do
      gather[g].result[s] := RESULT_NONE;
    end;
    issue_search(g);
    next_gather := next_gather + 1;
  end;
end;

ruleset g: GatherId; s: SliceId do
  rule "search result"
    gather[g].phase != GATHER_IDLE & gather[g].phase != GATHER_DONE
    & gather[g].result[s] = RESULT_FLIGHT
  ==>
  begin
    assert gather[g].phase = GATHER_SEARCH "search result not expected";
    gather[g].result[s] := RESULT_BACK;
  end;
end;

ruleset g: GatherId do
  rule "span check"
    gather[g].phase = GATHER_SEARCH
    & (forall s: SliceId do gather[g].result[s] = RESULT_BACK end)
    & !span_unknown(g)
  ==>
  begin
    gather[g].phase := GATHER_DRAIN;
    for s: SliceId do
      if !answer_counts(g, s) then
        gather[g].result[s] := RESULT_NONE;
        gather[g].phase := GATHER_RETRY;
      end;
    end;
  end;

  rule "search again"
    gather[g].phase = GATHER_RETRY & retry_ready(g) & room_for_retry(g)
  ==>
  begin
    issue_search(g);
  end;

  rule "grant"
    gather[g].phase = GATHER_DRAIN & next_grant = g & !waits_on_entries(g)
  ==>
  begin
    for l: LineId do
      assert l >= gather[g].lines_before | !unsent(l, gather[g].dram)
        "gather granted ahead of an older write to its line";
    end;
    undefine gather[g];
    gather[g].phase := GATHER_DONE;
    next_grant := next_grant + 1;
  end;
end;

-- ===========================================================================
-- End of run and properties
-- ===========================================================================

-- Rumur reports a state without an enabled rule as stuck, so the finished
-- state gets a rule that does nothing.
rule "finished"
  quiescent() & next_line = LINE_COUNT & next_gather = GATHER_COUNT
==>
begin
end;

invariant "one open entry per DRAM line"
  forall s: SliceId do
    forall i: EntryId do
      forall j: EntryId do
        i >= j | j >= slice[s].entry_count
        | slice[s].entry[i].state != ENTRY_OPEN
        | slice[s].entry[j].state != ENTRY_OPEN
        | slice[s].entry[i].dram != slice[s].entry[j].dram
      end
    end
  end;

invariant "no write lost"
  quiescent() ->
    forall d: DramLine do
      forall b: ByteId do
        arrived[d][b].valid = channel[d][b].valid
        & (!arrived[d][b].valid | arrived[d][b].line = channel[d][b].line)
      end
    end;

liveness "every write drained and every gather granted"
  CHECK_LIVENESS = 0 | quiescent();
