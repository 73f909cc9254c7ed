-- SIZES
const
  RANKS : 2;          -- one context per rank
  OPERATIONS : 2;     -- operations on rank 0, rank 1 runs one
  CHUNKS : 2;
  WINDOW : 2;
  SLOTS : 3;          -- RANKS * (WINDOW - 1) + 1
  QUEUE : 2;          -- host write command queue
  ENTRIES : 2;        -- tracker entries
  FAULTS : 1;
  ERRORS : 1;

type
  rank_t : 0 .. RANKS - 1;
  operation_t : 0 .. OPERATIONS;
  index_t : 0 .. CHUNKS - 1;
  cursor_t : 0 .. CHUNKS;
  count_t : 0 .. CHUNKS + 1;
  slot_t : 0 .. SLOTS - 1;
  queue_count_t : 0 .. QUEUE;
  entry_t : 0 .. ENTRIES - 1;
  entry_count_t : 0 .. ENTRIES;

  slot_entry_t : record
    valid : boolean;
    rank : rank_t;
    index : index_t;
  end;

  context_entry_t : record
    busy : boolean;
    next_index : cursor_t;
    outstanding : count_t;    -- data commands released and not retired
    failed : boolean;
    flag_valid : boolean;     -- flag register
    flag_issued : boolean;
  end;

  command_t : record
    rank : rank_t;
    index : index_t;
    dropped : boolean;
  end;

  tracker_entry_t : record
    flag : boolean;
    dropped : boolean;
    responded : boolean;
    write_error : boolean;
  end;

  retire_t : record
    valid : boolean;
    rank : rank_t;
    flag : boolean;
    dropped : boolean;
    write_error : boolean;
    final : boolean;          -- the rank's record goes with this retirement
  end;

  word_t : record
    count : count_t;
    fault : boolean;
    write_error : boolean;
  end;

  record_t : record
    rank : rank_t;
    count : count_t;
    fault : boolean;
    write_error : boolean;
  end;

-- STATE
var
  half_last : boolean;        -- this core cycle ends at a half_clk edge

  -- reduction engine
  operation : array [rank_t] of operation_t;
  sent : array [rank_t] of array [index_t] of boolean;

  -- release
  slots : array [slot_t] of slot_entry_t;
  contexts : array [rank_t] of context_entry_t;
  round_robin : rank_t;

  -- host write
  queue : array [0 .. QUEUE - 1] of command_t;
  queue_count : queue_count_t;
  tracker : array [rank_t] of array [entry_t] of tracker_entry_t;
  tracker_count : array [rank_t] of entry_count_t;
  retire : retire_t;          -- half domain, sampled by the core in half_last

  -- completion counting
  words : array [rank_t] of word_t;
  read_pending : retire_t;    -- macro read issued last cycle
  records : array [rank_t] of record_t;
  record_count : 0 .. RANKS;

  faults_left : 0 .. FAULTS;
  errors_left : 0 .. ERRORS;

  -- ghost state for the checks
  data_responses : array [rank_t] of count_t;
  rank_dropped : array [rank_t] of boolean;
  rank_error : array [rank_t] of boolean;
  data_error : array [rank_t] of boolean;
  flag_written : array [rank_t] of boolean;

-- HELPERS
function operations_of (rank : rank_t) : operation_t;
begin
  return rank = 0 ? OPERATIONS : 1;
end;

function lowest_unsent (rank : rank_t) : cursor_t;
begin
  for index : index_t do
    if !sent[rank][index] then
      return index;
    end;
  end;
  return CHUNKS;
end;

function tracker_total () : 0 .. ENTRIES * RANKS;
var total : 0 .. ENTRIES * RANKS;
begin
  total := 0;
  for rank : rank_t do
    total := total + tracker_count[rank];
  end;
  return total;
end;

function free_slot () : 0 .. SLOTS;
begin
  for slot : slot_t do
    if !slots[slot].valid then
      return slot;
    end;
  end;
  return SLOTS;
end;

function staged_slot (rank : rank_t) : 0 .. SLOTS;
begin
  for slot : slot_t do
    if slots[slot].valid & slots[slot].rank = rank
       & slots[slot].index = contexts[rank].next_index then
      return slot;
    end;
  end;
  return SLOTS;
end;

-- round robin over contexts whose next chunk is staged
function release_pick () : 0 .. RANKS;
var rank : rank_t;
begin
  if queue_count = QUEUE then
    return RANKS;
  end;
  for offset : rank_t do
    rank := (round_robin + offset) % RANKS;
    if contexts[rank].busy & contexts[rank].next_index < CHUNKS & staged_slot(rank) != SLOTS then
      return rank;
    end;
  end;
  return RANKS;
end;

function response_target (rank : rank_t) : 0 .. ENTRIES;
begin
  for entry : entry_t do
    if entry < tracker_count[rank] & !tracker[rank][entry].dropped
       & !tracker[rank][entry].responded then
      return entry;
    end;
  end;
  return ENTRIES;
end;

procedure push_tracker (rank : rank_t; flag : boolean; dropped : boolean);
begin
  tracker[rank][tracker_count[rank]].flag := flag;
  tracker[rank][tracker_count[rank]].dropped := dropped;
  tracker[rank][tracker_count[rank]].responded := false;
  tracker[rank][tracker_count[rank]].write_error := false;
  tracker_count[rank] := tracker_count[rank] + 1;
end;

procedure pop_tracker (rank : rank_t);
begin
  for entry : entry_t do
    if entry + 1 < tracker_count[rank] then
      tracker[rank][entry] := tracker[rank][entry + 1];
    end;
  end;
  tracker_count[rank] := tracker_count[rank] - 1;
  undefine tracker[rank][tracker_count[rank]];
end;

procedure clear_retire (var stage : retire_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- START
startstate "reset"
begin
  half_last := false;
  for rank : rank_t do
    operation[rank] := 0;
    for index : index_t do
      sent[rank][index] := false;
    end;
    contexts[rank].busy := false;
    tracker_count[rank] := 0;
    words[rank].count := 0;
    words[rank].fault := false;
    words[rank].write_error := false;
    data_responses[rank] := 0;
    rank_dropped[rank] := false;
    rank_error[rank] := false;
    data_error[rank] := false;
    flag_written[rank] := false;
  end;
  for slot : slot_t do
    slots[slot].valid := false;
  end;
  round_robin := 0;
  queue_count := 0;
  clear_retire(retire);
  clear_retire(read_pending);
  record_count := 0;
  faults_left := FAULTS;
  errors_left := ERRORS;
end;

-- ONE CORE CYCLE
-- The environment's choices this cycle: a chunk arrives (arrive, rank,
-- index), the release drops its write for a fault (fault), the slave returns
-- a response (respond, bid, failing) and the consumer takes a record (take).
-- Each stage reads the registers as they were at the start of the cycle.
ruleset arrive : boolean; arrive_rank : rank_t; arrive_index : index_t;
        fault : boolean; respond : boolean; bid : rank_t; failing : boolean;
        take : boolean do
rule "cycle"
  (arrive
   -> (operation[arrive_rank] < operations_of(arrive_rank)
       & !sent[arrive_rank][arrive_index]
       & arrive_index < lowest_unsent(arrive_rank) + WINDOW
       & free_slot() != SLOTS))
  & (!arrive -> (arrive_rank = 0 & arrive_index = 0))
  & (fault -> (release_pick() != RANKS & faults_left > 0))
  & (respond -> (half_last & response_target(bid) != ENTRIES))
  & (failing -> (respond & errors_left > 0))
  & (!respond -> bid = 0)
  & (take -> record_count > 0)
==>
var old_contexts : array [rank_t] of context_entry_t;
var old_tracker : array [rank_t] of array [entry_t] of tracker_entry_t;
var old_tracker_count : array [rank_t] of entry_count_t;
var old_queue_count : queue_count_t;
var old_retire : retire_t;
var old_read : retire_t;
var rank : rank_t;
var slot : 0 .. SLOTS;
var picked : 0 .. RANKS;
var target : 0 .. ENTRIES;
var flag_issued : boolean;
var failed : boolean;
var release_choice : 0 .. RANKS;
begin
  release_choice := release_pick();
  old_contexts := contexts;
  old_tracker := tracker;
  old_tracker_count := tracker_count;
  old_queue_count := queue_count;
  old_retire := retire;
  old_read := read_pending;

  -- COMPLETION CONSUMER
  if take & record_count > 0 then
    rank := records[0].rank;
    assert records[0].count = CHUNKS "completion count wrong";
    assert records[0].fault = rank_dropped[rank] "completion fault bit wrong";
    assert records[0].write_error = rank_error[rank] "completion error bit wrong";
    assert flag_written[rank] = !(rank_dropped[rank] | data_error[rank]) "completion without its flag";
    if record_count > 1 then
      records[0] := records[1];
    end;
    record_count := record_count - 1;
    undefine records[record_count];
    operation[rank] := operation[rank] + 1;
    for index : index_t do
      sent[rank][index] := false;
    end;
    data_responses[rank] := 0;
    rank_dropped[rank] := false;
    rank_error[rank] := false;
    data_error[rank] := false;
    flag_written[rank] := false;
  end;

  -- COMPLETION WRITE
  -- rdata of last cycle's read is modified and written back in this cycle
  if old_read.valid then
    rank := old_read.rank;
    if !old_read.flag then
      words[rank].count := words[rank].count + 1;
    end;
    words[rank].fault := words[rank].fault | old_read.dropped;
    words[rank].write_error := words[rank].write_error | old_read.write_error;
    if old_read.final then
      records[record_count].rank := rank;
      records[record_count].count := words[rank].count;
      records[record_count].fault := words[rank].fault;
      records[record_count].write_error := words[rank].write_error;
      record_count := record_count + 1;
      words[rank].count := 0;
      words[rank].fault := false;
      words[rank].write_error := false;
      undefine contexts[rank];
      contexts[rank].busy := false;
    end;
    clear_retire(read_pending);
  end;

  -- COMPLETION READ
  if half_last & old_retire.valid then
    assert !old_read.valid "completion macro read and write in one cycle";
    read_pending := old_retire;
    clear_retire(retire);
  end;

  if half_last then
    -- WRITE RESPONSE
    if respond then
      target := response_target(bid);
      tracker[bid][target].responded := true;
      tracker[bid][target].write_error := failing;
      if failing then
        errors_left := errors_left - 1;
      end;
      rank_error[bid] := rank_error[bid] | failing;
      if !tracker[bid][target].flag then
        data_responses[bid] := data_responses[bid] + 1;
        data_error[bid] := data_error[bid] | failing;
      end;
    end;

    -- RETIRE
    -- one retirement a half cycle, lowest rank first
    picked := RANKS;
    for candidate : rank_t do
      if picked = RANKS & old_tracker_count[candidate] > 0
         & (old_tracker[candidate][0].dropped | old_tracker[candidate][0].responded) then
        picked := candidate;
      end;
    end;
    if picked != RANKS then
      rank := picked;
      retire.valid := true;
      retire.rank := rank;
      retire.flag := old_tracker[rank][0].flag;
      retire.dropped := old_tracker[rank][0].dropped;
      retire.write_error := old_tracker[rank][0].write_error;
      failed := old_tracker[rank][0].dropped | old_tracker[rank][0].write_error;
      if old_tracker[rank][0].flag then
        retire.final := true;
      else
        contexts[rank].outstanding := contexts[rank].outstanding - 1;
        contexts[rank].failed := contexts[rank].failed | failed;
        retire.final := old_contexts[rank].outstanding = 1
                        & old_contexts[rank].next_index = CHUNKS
                        & (old_contexts[rank].failed | failed);
      end;
      pop_tracker(rank);
    end;

    -- AW ISSUE
    -- the flag register of the lowest ready context goes ahead of the queue
    flag_issued := false;
    for candidate : rank_t do
      if !flag_issued & old_contexts[candidate].busy & old_contexts[candidate].flag_valid
         & !old_contexts[candidate].flag_issued
         & old_contexts[candidate].outstanding = 0 & !old_contexts[candidate].failed
         & old_tracker_count[0] + old_tracker_count[1] < ENTRIES then
        assert data_responses[candidate] = CHUNKS "flag before every data response";
        assert !(rank_dropped[candidate] | data_error[candidate]) "flag after a failed write";
        push_tracker(candidate, true, false);
        contexts[candidate].flag_issued := true;
        flag_written[candidate] := true;
        flag_issued := true;
      end;
    end;
    if !flag_issued & old_queue_count > 0
       & old_tracker_count[0] + old_tracker_count[1] < ENTRIES then
      rank := queue[0].rank;
      push_tracker(rank, false, queue[0].dropped);
      if queue[0].dropped then
        rank_dropped[rank] := true;
        data_responses[rank] := data_responses[rank] + 1;
      end;
      if queue_count > 1 then
        queue[0] := queue[1];
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;

  -- RELEASE
  if release_choice != RANKS then
      rank := release_choice;
      slot := staged_slot(rank);
      queue[queue_count].rank := rank;
      queue[queue_count].index := slots[slot].index;
      queue[queue_count].dropped := fault;
      queue_count := queue_count + 1;
      if fault then
        faults_left := faults_left - 1;
      end;
      undefine slots[slot];
      slots[slot].valid := false;
      contexts[rank].next_index := contexts[rank].next_index + 1;
      contexts[rank].outstanding := contexts[rank].outstanding + 1;
      if contexts[rank].next_index = CHUNKS then
        contexts[rank].flag_valid := true;
      end;
      round_robin := (rank + 1) % RANKS;
  end;

  -- CHUNK ARRIVAL
  if arrive then
    slot := free_slot();
    slots[slot].valid := true;
    slots[slot].rank := arrive_rank;
    slots[slot].index := arrive_index;
    sent[arrive_rank][arrive_index] := true;
    if !contexts[arrive_rank].busy then
      contexts[arrive_rank].busy := true;
      contexts[arrive_rank].next_index := 0;
      contexts[arrive_rank].outstanding := 0;
      contexts[arrive_rank].failed := false;
      contexts[arrive_rank].flag_valid := false;
      contexts[arrive_rank].flag_issued := false;
    end;
  end;

  half_last := !half_last;
end;
endruleset;

-- END OF RUN
rule "finished"
  forall rank : rank_t do operation[rank] = operations_of(rank) end
==>
begin
end;

-- INVARIANTS
invariant "outstanding bound"
  forall rank : rank_t do
    contexts[rank].busy -> contexts[rank].outstanding <= CHUNKS
  end;
