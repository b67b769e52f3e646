-- ---------------------------------------------------------------------------
-- swb_slice_pipeline.m    Cycle model of the slice, S0 to D2
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  LANE_COUNT:       2;
  ENTRY_COUNT:      2;
  DRAM_LINES:       2;
  COLUMN_COUNT:     2;    -- one byte per column
  WRITE_COUNT:      4;    -- element writes in one run
  GATHER_ENABLE:    1;    -- one gather in the run

  FIX_R2_CLOSE:     1;    -- D0's close reaches S1 and S2 in the same cycle
  FIX_R2_PENDING:   1;    -- D0 skips entries with a write pending
  FIX_R3_BYPASS:    1;    -- S1 compares with the lanes in S2
  FIX_HOLD_CLOSE:   1;    -- a held S2 keeps a close seen during the hold

  CHECK_LIVENESS:   0;    -- 0 leaves out the search for a reachable end

-- ===========================================================================
-- Types
-- ===========================================================================

type
  LaneId:      0..LANE_COUNT-1;
  EntryId:     0..ENTRY_COUNT-1;
  EntryRef:    0..ENTRY_COUNT;            -- ENTRY_COUNT: none
  DramLine:    0..DRAM_LINES-1;
  ColumnId:    0..COLUMN_COUNT-1;
  Value:       1..WRITE_COUNT;            -- arrival number of the write
  RowValue:    0..WRITE_COUNT;            -- 0: not written since allocation
  Sequence:    1..WRITE_COUNT+1;
  LaneInput:   0..DRAM_LINES*COLUMN_COUNT; -- 0: idle
  GatherInput: 0..DRAM_LINES;             -- 0: idle

  Lane: record
    valid:   boolean;
    line:    DramLine;
    column:  ColumnId;
    value:   Value;
    entry:   EntryRef;                    -- S1 result, ENTRY_COUNT: allocate
  end;

  Group: record
    valid:   boolean;
    search:  boolean;                     -- the gather travels in this group
    lane:    array [LaneId] of Lane;
  end;

  ColumnWrite: record
    valid:   boolean;
    entry:   EntryId;
    value:   Value;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED, ENTRY_DRAIN };

  Entry: record
    state:   EntryState;
    line:    DramLine;
    mask:    array [ColumnId] of boolean;
    pending: boolean;
    named:   boolean;                     -- named by the gather hit
    expect:  array [ColumnId] of Value;   -- checker: last write merged in S2
    first:   Value;                       -- checker: oldest write merged
  end;

  DrainRegister: record
    valid:   boolean;
    entry:   EntryId;
    line:    DramLine;
    mask:    array [ColumnId] of boolean;
    data:    array [ColumnId] of RowValue;
  end;

  GatherPhase: enum { GATHER_NONE, GATHER_S0, GATHER_S1, GATHER_WAIT, GATHER_DONE };

  ByteRecord: record
    valid:   boolean;
    value:   Value;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- tables
  entry:       array [EntryId] of Entry;
  older:       array [EntryId] of array [EntryId] of boolean;
  ram:         array [EntryId] of array [ColumnId] of RowValue;
  free_list:   array [EntryId] of EntryId;
  free_count:  EntryRef;

  -- pipeline registers
  s0:          Group;
  s1:          Group;
  s2:          Group;
  s3:          array [ColumnId] of array [0..1] of ColumnWrite;
  d1:          record valid: boolean; entry: EntryId; end;
  d2:          DrainRegister;

  -- gather
  gather_phase: GatherPhase;
  gather_line:  DramLine;
  gather_bound: Sequence;                 -- writes below it are older

  -- checker state
  next_value:  Sequence;
  arrived:     array [DramLine] of array [ColumnId] of ByteRecord;
  channel:     array [DramLine] of array [ColumnId] of ByteRecord;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function input_line(k: LaneInput): DramLine;
begin
  return (k - 1) / COLUMN_COUNT;
end;

function input_column(k: LaneInput): ColumnId;
begin
  return (k - 1) % COLUMN_COUNT;
end;

function occupied(i: EntryId): boolean;
begin
  return entry[i].state != ENTRY_FREE;
end;

-- entry of an S2 lane after D0's close; ENTRY_COUNT means allocate
function s2_hit(k: LaneId; close: EntryRef): EntryRef;
begin
  if FIX_R2_CLOSE = 1 & s2.lane[k].entry = close then
    return ENTRY_COUNT;
  end;
  return s2.lane[k].entry;
end;

-- lane 1 joins lane 0 when both write one line
function s2_shares(): boolean;
begin
  return s2.lane[0].valid & s2.lane[1].valid & s2.lane[0].line = s2.lane[1].line;
end;

function s2_allocations(close: EntryRef): 0..LANE_COUNT;
var count: 0..LANE_COUNT;
begin
  count := 0;
  if !s2.valid then return 0; end;
  if s2.lane[0].valid & s2_hit(0, close) = ENTRY_COUNT then count := count + 1; end;
  if s2.lane[1].valid & !s2_shares() & s2_hit(1, close) = ENTRY_COUNT then
    count := count + 1;
  end;
  return count;
end;

function s2_stall(close: EntryRef): boolean;
begin
  return s2_allocations(close) > free_count;
end;

-- two entries in one column take two S3 cycles
function s2_conflict(): boolean;
begin
  return s2.valid & s2.lane[0].valid & s2.lane[1].valid
       & s2.lane[0].column = s2.lane[1].column
       & s2.lane[0].line != s2.lane[1].line;
end;

function s1_moves(close: EntryRef): boolean;
begin
  return s1.valid & !s2_stall(close) & !s2_conflict();
end;

function s0_moves(close: EntryRef): boolean;
begin
  return s0.valid & (!s1.valid | s1_moves(close));
end;

function d2_moves(ready: boolean): boolean;
begin
  return d2.valid & ready;
end;

function d1_moves(ready: boolean): boolean;
begin
  return d1.valid & (!d2.valid | d2_moves(ready));
end;

function may_drain(i: EntryId; ready: boolean): boolean;
begin
  return (entry[i].state = ENTRY_OPEN | entry[i].state = ENTRY_CLOSED)
       & (FIX_R2_PENDING = 0 | !entry[i].pending)
       & (!d1.valid | d1_moves(ready))
       & (forall j: EntryId do
            j = i
            | !(entry[j].state = ENTRY_OPEN | entry[j].state = ENTRY_CLOSED)
            | entry[j].line != entry[i].line
            | !older[j][i]
          end);
end;

function lane_busy(g: Group): boolean;
begin
  return g.valid & (g.lane[0].valid | g.lane[1].valid);
end;

function quiescent(): boolean;
begin
  return !s0.valid & !s1.valid & !s2.valid & !d1.valid & !d2.valid
       & (forall c: ColumnId do !s3[c][0].valid & !s3[c][1].valid end)
       & (forall i: EntryId do !occupied(i) end)
       & (gather_phase = GATHER_NONE | gather_phase = GATHER_DONE);
end;

-- An older write to the gather's line not yet accepted by the channel
function older_write_pending(): boolean;
begin
  return (exists i: EntryId do
            occupied(i) & entry[i].line = gather_line & entry[i].first < gather_bound
          end)
       | (exists k: LaneId do
            (s0.valid & s0.lane[k].valid & s0.lane[k].line = gather_line
             & s0.lane[k].value < gather_bound)
          | (s1.valid & s1.lane[k].valid & s1.lane[k].line = gather_line
             & s1.lane[k].value < gather_bound)
          | (s2.valid & s2.lane[k].valid & s2.lane[k].line = gather_line
             & s2.lane[k].value < gather_bound)
          end);
end;

procedure clear_group(var g: Group);
begin
  undefine g;
  g.valid := false;
end;

procedure free_entry(i: EntryId);
begin
  undefine entry[i];
  entry[i].state := ENTRY_FREE;
  for j: EntryId do
    undefine older[i][j];
    undefine older[j][i];
  end;
  for c: ColumnId do undefine ram[i][c]; end;
  free_list[free_count] := i;
  free_count := free_count + 1;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  undefine entry;
  undefine older;
  undefine ram;
  undefine free_list;
  for i: EntryId do
    entry[i].state := ENTRY_FREE;
    free_list[i] := i;
  end;
  free_count := ENTRY_COUNT;
  clear_group(s0);
  clear_group(s1);
  clear_group(s2);
  undefine s3;
  for c: ColumnId do
    s3[c][0].valid := false;
    s3[c][1].valid := false;
  end;
  undefine d1;
  d1.valid := false;
  undefine d2;
  d2.valid := false;
  gather_phase := GATHER_NONE;
  undefine gather_line;
  undefine gather_bound;
  next_value := 1;
  undefine arrived;
  undefine channel;
  for d: DramLine do
    for c: ColumnId do
      arrived[d][c].valid := false;
      channel[d][c].valid := false;
    end;
  end;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

-- Every rule is one cycle. The parameters are the inputs of the cycle: two
-- lane writes, a gather, the drain's choice and ch_ready.
ruleset lane0: LaneInput; lane1: LaneInput; gather_in: GatherInput;
        close: EntryRef; ready: boolean do
  rule "cycle"
    -- port stimulus
    (lane1 = 0 | lane0 != 0)
    & next_value + (lane0 != 0 ? 1 : 0) + (lane1 != 0 ? 1 : 0) <= WRITE_COUNT + 1
    & (gather_in = 0 | (GATHER_ENABLE = 1 & gather_phase = GATHER_NONE))
    & (lane0 = 0 & gather_in = 0 | !s0.valid | s0_moves(close))
    & (!ready | d2.valid)
    & (close = ENTRY_COUNT | may_drain(close, ready))
  ==>
  var final:      array [LaneId] of EntryRef;
      allocated:  array [LaneId] of boolean;
      named:      array [EntryId] of boolean;
      search_hit: boolean;
      hit:        EntryRef;
      taken:      EntryRef;
      move_s2:    boolean;
      hold_s2:    boolean;
      move_s1:    boolean;
      move_s0:    boolean;
      move_d1:    boolean;
      read:       DrainRegister;
      next_s3:    array [ColumnId] of array [0..1] of ColumnWrite;
      set_pending: array [EntryId] of boolean;
      input:      Group;
  begin
    move_s2 := s2.valid & !s2_stall(close);
    hold_s2 := s2.valid & s2_stall(close);
    move_s1 := s1_moves(close);
    move_s0 := s0_moves(close);
    move_d1 := d1_moves(ready);
    for i: EntryId do
      set_pending[i] := false;
      named[i] := false;
    end;
    for k: LaneId do
      undefine final[k];
      allocated[k] := false;
    end;

    -- S2 final entries
    if move_s2 then
      taken := 0;
      for k: LaneId do
        if s2.lane[k].valid then
          if k = 1 & s2_shares() then
            final[1] := final[0];
          else
            final[k] := s2_hit(k, close);
            if final[k] = ENTRY_COUNT then
              assert taken < free_count "allocation without a free entry";
              final[k] := free_list[taken];
              allocated[k] := true;
              taken := taken + 1;
            end;
          end;
        end;
      end;
    end;

    -- S1 search, the gather first
    search_hit := false;
    if move_s1 & s1.search then
      for i: EntryId do
        if occupied(i) & entry[i].line = gather_line then
          named[i] := true;
        end;
      end;
      if FIX_R3_BYPASS = 1 then
        for k: LaneId do
          if s2.valid & s2.lane[k].valid & s2.lane[k].line = gather_line then
            named[final[k]] := true;
          end;
        end;
      end;
      search_hit := exists i: EntryId do named[i] end;
    end;

    -- S1 lane keys
    if move_s1 then
      for k: LaneId do
        if s1.lane[k].valid then
          hit := ENTRY_COUNT;
          for i: EntryId do
            if entry[i].state = ENTRY_OPEN & entry[i].line = s1.lane[k].line
               & !(FIX_R2_CLOSE = 1 & close = i) then
              hit := i;
            end;
          end;
          if FIX_R3_BYPASS = 1 & s2.valid then
            for j: LaneId do
              if s2.lane[j].valid & s2.lane[j].line = s1.lane[k].line then
                hit := final[j];
              end;
            end;
          end;
          -- entries named by the gather of this group are closed to its lanes
          if hit != ENTRY_COUNT & s1.search & named[hit] then
            hit := ENTRY_COUNT;
          end;
          s1.lane[k].entry := hit;
        end;
      end;
    end;

    -- D2 and the channel
    if d2_moves(ready) then
      alias en: entry[d2.entry] do
        assert en.state = ENTRY_DRAIN "channel write of an entry not draining";
        for c: ColumnId do
          assert d2.mask[c] = en.mask[c] "byte merged after the drain read its row";
          if d2.mask[c] then
            assert d2.data[c] = en.expect[c] "stale byte sent to the channel";
            assert !channel[d2.line][c].valid
                   | channel[d2.line][c].value < d2.data[c]
              "bytes of one line out of arrival order";
            channel[d2.line][c].valid := true;
            channel[d2.line][c].value := d2.data[c];
          end;
        end;
      end;
    end;

    -- D1 row read, before this cycle's S3 writes
    if move_d1 then
      read.valid := true;
      read.entry := d1.entry;
      read.line := entry[d1.entry].line;
      for c: ColumnId do
        read.mask[c] := entry[d1.entry].mask[c];
        if read.mask[c] then
          read.data[c] := ram[d1.entry][c];
        else
          undefine read.data[c];
        end;
      end;
    end;

    -- S3 column writes, deferred writes moved up
    for c: ColumnId do
      if s3[c][0].valid then
        ram[s3[c][0].entry][c] := s3[c][0].value;
      end;
      next_s3[c][0] := s3[c][1];
      undefine next_s3[c][1];
      next_s3[c][1].valid := false;
    end;

    -- S2 table writes
    if move_s2 then
      assert forall c: ColumnId do !next_s3[c][0].valid end
        "S2 moved into a busy S3";
      for k: LaneId do
        if s2.lane[k].valid then
          alias en: entry[final[k]] do
            if allocated[k] then
              assert en.state = ENTRY_FREE "allocation of an entry in use";
              en.state := ENTRY_OPEN;
              en.line := s2.lane[k].line;
              en.named := false;
              en.first := s2.lane[k].value;
              for c: ColumnId do
                en.mask[c] := false;
                undefine en.expect[c];
              end;
              for j: EntryId do
                if occupied(j) & j != final[k] then
                  older[j][final[k]] := true;
                  older[final[k]][j] := false;
                end;
              end;
              older[final[k]][final[k]] := false;
              for c: ColumnId do ram[final[k]][c] := 0; end;
            end;
            assert en.state != ENTRY_FREE "merge into a free entry";
            en.mask[s2.lane[k].column] := true;
            en.expect[s2.lane[k].column] := s2.lane[k].value;
          end;
          set_pending[final[k]] := true;

          -- into S3, lanes of one entry sharing a column write
          alias slot: next_s3[s2.lane[k].column] do
            if slot[0].valid & slot[0].entry = final[k] then
              slot[0].value := s2.lane[k].value;
            elsif slot[0].valid then
              assert !slot[1].valid "third write in one column";
              slot[1].valid := true;
              slot[1].entry := final[k];
              slot[1].value := s2.lane[k].value;
            else
              slot[0].valid := true;
              slot[0].entry := final[k];
              slot[0].value := s2.lane[k].value;
            end;
          end;
        end;
      end;

      -- free-entry FIFO
      for k: LaneId do
        if allocated[k] then
          for i: EntryId do
            if i + 1 < free_count then free_list[i] := free_list[i + 1]; end;
          end;
          free_count := free_count - 1;
          undefine free_list[free_count];
        end;
      end;
    end;

    -- A held S2 keeps its hit only while the entry stays open.
    if hold_s2 & FIX_HOLD_CLOSE = 1 then
      for k: LaneId do
        if s2.lane[k].valid & s2.lane[k].entry = close then
          s2.lane[k].entry := ENTRY_COUNT;
        end;
      end;
    end;

    -- write-pending flags
    for i: EntryId do
      if occupied(i) then
        entry[i].pending := set_pending[i]
          | exists c: ColumnId do
              (next_s3[c][0].valid & next_s3[c][0].entry = i)
              | (next_s3[c][1].valid & next_s3[c][1].entry = i)
            end;
      end;
    end;
    s3 := next_s3;

    -- gather hit closes its entries
    if move_s1 & s1.search then
      for i: EntryId do
        if named[i] then
          entry[i].named := true;
          if entry[i].state = ENTRY_OPEN then
            entry[i].state := ENTRY_CLOSED;
          end;
        end;
      end;
    end;

    -- D0 close
    if close != ENTRY_COUNT then
      entry[close].state := ENTRY_DRAIN;
    end;

    -- channel accept frees the entry
    if d2_moves(ready) then
      free_entry(d2.entry);
      undefine d2;
      d2.valid := false;
    end;

    -- drain registers
    if move_d1 then
      d2 := read;
      undefine d1;
      d1.valid := false;
    end;
    if close != ENTRY_COUNT then
      d1.valid := true;
      d1.entry := close;
    end;

    -- gather miss answered from S1, hit after its entries drain
    if move_s1 & s1.search then
      if search_hit then
        gather_phase := GATHER_WAIT;
      else
        assert !older_write_pending() "gather missed an older write";
        gather_phase := GATHER_DONE;
      end;
    end;
    if gather_phase = GATHER_WAIT & !exists i: EntryId do occupied(i) & entry[i].named end then
      assert !older_write_pending() "gather answered ahead of an older write";
      gather_phase := GATHER_DONE;
    end;

    -- stage registers
    if move_s2 then
      clear_group(s2);
    end;
    if move_s1 then
      s2 := s1;
      s2.search := false;
      clear_group(s1);
      if !lane_busy(s2) then clear_group(s2); end;
    end;
    if move_s0 then
      s1 := s0;
      if s1.search then gather_phase := GATHER_S1; end;
      clear_group(s0);
    end;

    -- lane port and gather port into S0
    if lane0 != 0 | gather_in != 0 then
      undefine input;
      input.valid := true;
      input.search := gather_in != 0;
      if gather_in != 0 then
        gather_phase := GATHER_S0;
        gather_line := gather_in - 1;
        gather_bound := next_value;
      end;
      for k: LaneId do
        input.lane[k].valid := false;
      end;
      if lane0 != 0 then
        input.lane[0].valid := true;
        input.lane[0].line := input_line(lane0);
        input.lane[0].column := input_column(lane0);
      end;
      if lane1 != 0 then
        input.lane[1].valid := true;
        input.lane[1].line := input_line(lane1);
        input.lane[1].column := input_column(lane1);
      end;
      for k: LaneId do
        if input.lane[k].valid then
          input.lane[k].value := next_value;
          arrived[input.lane[k].line][input.lane[k].column].valid := true;
          arrived[input.lane[k].line][input.lane[k].column].value := next_value;
          next_value := next_value + 1;
        end;
      end;
      s0 := input;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one open entry per DRAM line"
  forall i: EntryId do
    forall j: EntryId do
      i >= j
      | entry[i].state != ENTRY_OPEN | entry[j].state != ENTRY_OPEN
      | entry[i].line != entry[j].line
    end
  end;

invariant "no byte lost"
  quiescent() ->
    forall d: DramLine do
      forall c: ColumnId do
        arrived[d][c].valid = channel[d][c].valid
        & (!arrived[d][c].valid | arrived[d][c].value = channel[d][c].value)
      end
    end;

liveness "every write drained and the gather answered"
  CHECK_LIVENESS = 0
  | (quiescent() & next_value = WRITE_COUNT + 1
     & (GATHER_ENABLE = 0 | gather_phase = GATHER_DONE));
