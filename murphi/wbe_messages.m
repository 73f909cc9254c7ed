-- SIZES
const
  RANKS : 2;          -- rank numbers, also the AXI IDs
  OPERATIONS : 2;     -- operations on rank 0, rank 1 runs one
  CHUNKS : 2;
  WINDOW : 2;         -- reorder window, 8 in the design
  CONTEXTS : 2;       -- 8 in the design
  SLOTS : 3;          -- CONTEXTS * (WINDOW - 1) + 1, 64 in the design
  ENTRIES : 2;        -- tracker entries
  TAGS : 1;           -- translation tags, 16 in the design
  FAULTS : 1;
  ERRORS : 1;
  INVALIDATIONS : 1;
  PAGES : 3;          -- data page 0, page 1 past the buffer, page 2 the flag
  FLAG_PAGE : 2;

type
  rank_t : 0 .. RANKS - 1;
  operation_t : 0 .. OPERATIONS;
  index_t : 0 .. CHUNKS - 1;
  count_t : 0 .. CHUNKS;
  cursor_t : 0 .. CHUNKS;
  context_t : 0 .. CONTEXTS - 1;
  slot_count_t : 0 .. SLOTS;
  entry_t : 0 .. ENTRIES - 1;
  entry_count_t : 0 .. ENTRIES;
  tag_t : 0 .. TAGS - 1;
  page_t : 0 .. PAGES - 1;
  sequence_t : 0 .. INVALIDATIONS;
  last_write_t : -1 .. CHUNKS - 1;

  page_state_t : enum { ABSENT, PENDING, HELD, FAULTED };
  flag_state_t : enum { FLAG_NONE, FLAG_WAITING, FLAG_ISSUED };
  tag_state_t : enum { TAG_FREE, TAG_REQUESTED, TAG_ANSWERED };

  -- owner and sequence are ghost fields: the rank whose IOVA was translated
  -- and the number of invalidations started before the service answered
  page_entry_t : record
    state : page_state_t;
    owner : rank_t;
    sequence : sequence_t;
  end;

  context_entry_t : record
    busy : boolean;
    rank : rank_t;
    next_index : cursor_t;
    pages : array [page_t] of page_entry_t;
    outstanding : count_t;     -- data writes released and not yet retired
    failed : boolean;
    flag_state : flag_state_t;
    flag_dropped : boolean;
    flag_owner : rank_t;
    flag_sequence : sequence_t;
    flag_epoch : boolean;
  end;

  tracker_entry_t : record
    flag : boolean;
    dropped : boolean;
    responded : boolean;
    write_error : boolean;
    index : index_t;
    sequence : sequence_t;
    epoch : boolean;
  end;

  slave_write_t : record
    flag : boolean;
    index : index_t;
  end;

  tag_entry_t : record
    state : tag_state_t;
    context : context_t;
    page : page_t;
    owner : rank_t;
    stale : boolean;
    orphan : boolean;
    fault : boolean;
    sequence : sequence_t;
  end;

  cache_entry_t : record
    valid : boolean;
    sequence : sequence_t;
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
  -- reduction engine
  operation : array [rank_t] of operation_t;
  sent : array [rank_t] of array [index_t] of boolean;

  -- staging and release
  staged : array [rank_t] of array [index_t] of boolean;
  slots_used : slot_count_t;
  contexts : array [context_t] of context_entry_t;

  -- translation
  cache : array [rank_t] of array [page_t] of cache_entry_t;
  tags : array [tag_t] of tag_entry_t;
  faults_left : 0 .. FAULTS;

  -- tracker, one queue per AXI ID
  tracker : array [rank_t] of array [entry_t] of tracker_entry_t;
  tracker_count : array [rank_t] of entry_count_t;

  -- AXI slave, writes awaiting a response per ID
  slave : array [rank_t] of array [entry_t] of slave_write_t;
  slave_count : array [rank_t] of entry_count_t;
  errors_left : 0 .. ERRORS;

  -- completion words and records
  words : array [rank_t] of word_t;
  records : array [context_t] of record_t;
  record_count : 0 .. CONTEXTS;

  -- invalidation
  epoch : boolean;
  invalidate_active : boolean;
  invalidate_pending : boolean;
  invalidate_writes_left : 0 .. INVALIDATIONS;
  invalidations_started : sequence_t;

  -- ghost state for the checks
  last_write : array [rank_t] of last_write_t;
  data_retired : array [rank_t] of count_t;
  rank_failed : array [rank_t] of boolean;
  rank_dropped : array [rank_t] of boolean;
  rank_error : array [rank_t] of boolean;
  flag_retired : array [rank_t] of boolean;

-- HELPERS
function page_of (index : index_t) : page_t;
begin
  return 0;
end;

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

function context_of (rank : rank_t) : 0 .. CONTEXTS;
begin
  for context : context_t do
    if contexts[context].busy & contexts[context].rank = rank then
      return context;
    end;
  end;
  return CONTEXTS;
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

function page_wanted (context : context_t; page : page_t) : boolean;
var current : page_t;
begin
  if contexts[context].next_index = CHUNKS then
    return page = FLAG_PAGE & contexts[context].flag_state = FLAG_NONE;
  end;
  current := page_of(contexts[context].next_index);
  return (page = current) | ((page = current + 1) & (page < FLAG_PAGE));
end;

procedure clear_page (var entry : page_entry_t);
begin
  entry.state := ABSENT;
  undefine entry.owner;
  undefine entry.sequence;
end;

procedure free_tag (tag : tag_t);
begin
  undefine tags[tag];
  tags[tag].state := TAG_FREE;
end;

procedure free_context (context : context_t);
begin
  -- A prefetch past the buffer can still be outstanding. Its response must
  -- not fill the next rank that takes this context.
  for tag : tag_t do
    if tags[tag].state != TAG_FREE & tags[tag].context = context then
      tags[tag].orphan := true;
    end;
  end;
  undefine contexts[context];
  contexts[context].busy := false;
end;

procedure push_tracker (rank : rank_t; entry : tracker_entry_t);
begin
  assert tracker_count[rank] < ENTRIES "tracker queue overflow";
  tracker[rank][tracker_count[rank]] := entry;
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

procedure push_slave (rank : rank_t; flag : boolean; index : index_t);
begin
  slave[rank][slave_count[rank]].flag := flag;
  slave[rank][slave_count[rank]].index := index;
  slave_count[rank] := slave_count[rank] + 1;
end;

procedure pop_slave (rank : rank_t);
begin
  for entry : entry_t do
    if entry + 1 < slave_count[rank] then
      slave[rank][entry] := slave[rank][entry + 1];
    end;
  end;
  slave_count[rank] := slave_count[rank] - 1;
  undefine slave[rank][slave_count[rank]];
end;

procedure send_record (context : context_t);
var rank : rank_t;
begin
  rank := contexts[context].rank;
  records[record_count].rank := rank;
  records[record_count].count := words[rank].count;
  records[record_count].fault := words[rank].fault;
  records[record_count].write_error := words[rank].write_error;
  record_count := record_count + 1;
  words[rank].count := 0;
  words[rank].fault := false;
  words[rank].write_error := false;
  free_context(context);
end;

procedure start_invalidation ();
begin
  invalidations_started := invalidations_started + 1;
  epoch := !epoch;
  invalidate_active := true;
  for rank : rank_t do
    for page : page_t do
      cache[rank][page].valid := false;
      undefine cache[rank][page].sequence;
    end;
  end;
  for context : context_t do
    if contexts[context].busy then
      for page : page_t do
        if contexts[context].pages[page].state = HELD
           | contexts[context].pages[page].state = FAULTED then
          clear_page(contexts[context].pages[page]);
        end;
      end;
    end;
  end;
  for tag : tag_t do
    if tags[tag].state != TAG_FREE then
      tags[tag].stale := true;
    end;
  end;
end;

function old_epoch_writes () : boolean;
begin
  for rank : rank_t do
    for entry : entry_t do
      if entry < tracker_count[rank] & tracker[rank][entry].epoch != epoch then
        return true;
      end;
    end;
  end;
  for context : context_t do
    if contexts[context].busy & contexts[context].flag_state != FLAG_NONE
       & contexts[context].flag_epoch != epoch then
      return true;
    end;
  end;
  return false;
end;

-- START
startstate "reset"
begin
  for rank : rank_t do
    operation[rank] := 0;
    for index : index_t do
      sent[rank][index] := false;
      staged[rank][index] := false;
    end;
    for page : page_t do
      cache[rank][page].valid := false;
    end;
    tracker_count[rank] := 0;
    slave_count[rank] := 0;
    words[rank].count := 0;
    words[rank].fault := false;
    words[rank].write_error := false;
    last_write[rank] := -1;
    data_retired[rank] := 0;
    rank_failed[rank] := false;
    rank_dropped[rank] := false;
    rank_error[rank] := false;
    flag_retired[rank] := false;
  end;
  slots_used := 0;
  for context : context_t do
    contexts[context].busy := false;
  end;
  for tag : tag_t do
    tags[tag].state := TAG_FREE;
  end;
  faults_left := FAULTS;
  errors_left := ERRORS;
  record_count := 0;
  epoch := false;
  invalidate_active := false;
  invalidate_pending := false;
  invalidate_writes_left := INVALIDATIONS;
  invalidations_started := 0;
end;

-- CHUNK INPUT
-- Ingress may take any free context, so the model covers every
-- allocation policy.
ruleset rank : rank_t; index : index_t; choice : context_t do
  rule "chunk"
    operation[rank] < operations_of(rank)
    & !sent[rank][index]
    & index < lowest_unsent(rank) + WINDOW
    & slots_used < SLOTS
    & (context_of(rank) != CONTEXTS | !contexts[choice].busy
       | forall other : context_t do contexts[other].busy end)
  ==>
  var context : 0 .. CONTEXTS;
  begin
    context := context_of(rank);
    if context = CONTEXTS then
      if contexts[choice].busy then
        error "context overflow under the reorder contract";
      end;
      context := choice;
      contexts[context].busy := true;
      contexts[context].rank := rank;
      contexts[context].next_index := 0;
      for page : page_t do
        clear_page(contexts[context].pages[page]);
      end;
      contexts[context].outstanding := 0;
      contexts[context].failed := false;
      contexts[context].flag_state := FLAG_NONE;
    end;
    assert !staged[rank][index] "chunk staged twice";
    sent[rank][index] := true;
    staged[rank][index] := true;
    slots_used := slots_used + 1;
  end;
endruleset;

-- TRANSLATION LOOKUP
ruleset context : context_t; page : page_t do
  rule "lookup"
    contexts[context].busy
    & contexts[context].pages[page].state = ABSENT
    & page_wanted(context, page)
    & (cache[contexts[context].rank][page].valid
       | exists tag : tag_t do tags[tag].state = TAG_FREE end)
  ==>
  var rank : rank_t;
  begin
    rank := contexts[context].rank;
    if cache[rank][page].valid then
      contexts[context].pages[page].state := HELD;
      contexts[context].pages[page].owner := rank;
      contexts[context].pages[page].sequence := cache[rank][page].sequence;
    else
      for tag : tag_t do
        if contexts[context].pages[page].state = ABSENT & tags[tag].state = TAG_FREE then
          tags[tag].state := TAG_REQUESTED;
          tags[tag].context := context;
          tags[tag].page := page;
          tags[tag].owner := rank;
          tags[tag].stale := false;
          tags[tag].orphan := false;
          contexts[context].pages[page].state := PENDING;
        end;
      end;
    end;
  end;
endruleset;

-- TRANSLATION SERVICE
ruleset tag : tag_t; fault : boolean do
  rule "service answers"
    tags[tag].state = TAG_REQUESTED & (!fault | faults_left > 0)
  ==>
  begin
    tags[tag].state := TAG_ANSWERED;
    tags[tag].fault := fault;
    tags[tag].sequence := invalidations_started;
    if fault then
      faults_left := faults_left - 1;
    end;
  end;
endruleset;

ruleset tag : tag_t do
  rule "translation response"
    tags[tag].state = TAG_ANSWERED
  ==>
  var context : context_t;
  var page : page_t;
  begin
    context := tags[tag].context;
    page := tags[tag].page;
    if tags[tag].orphan then
      free_tag(tag);
    elsif tags[tag].stale then
      tags[tag].state := TAG_REQUESTED;
      tags[tag].stale := false;
      undefine tags[tag].fault;
      undefine tags[tag].sequence;
    else
      if !contexts[context].busy | contexts[context].pages[page].state != PENDING then
        error "unexpected translation response";
      end;
      if tags[tag].fault then
        contexts[context].pages[page].state := FAULTED;
      else
        contexts[context].pages[page].state := HELD;
        contexts[context].pages[page].owner := tags[tag].owner;
        contexts[context].pages[page].sequence := tags[tag].sequence;
        cache[tags[tag].owner][page].valid := true;
        cache[tags[tag].owner][page].sequence := tags[tag].sequence;
      end;
      free_tag(tag);
    end;
  end;
endruleset;

-- RELEASE AND DATA WRITES
ruleset context : context_t do
  rule "release"
    contexts[context].busy
    & contexts[context].next_index < CHUNKS
    & staged[contexts[context].rank][contexts[context].next_index]
    & (contexts[context].pages[page_of(contexts[context].next_index)].state = HELD
       | contexts[context].pages[page_of(contexts[context].next_index)].state = FAULTED)
    & tracker_total() < ENTRIES
  ==>
  var rank : rank_t;
  var index : index_t;
  var page : page_t;
  var entry : tracker_entry_t;
  begin
    rank := contexts[context].rank;
    index := contexts[context].next_index;
    page := page_of(index);

    entry.flag := false;
    entry.dropped := contexts[context].pages[page].state = FAULTED;
    entry.responded := false;
    entry.index := index;
    entry.epoch := epoch;
    if !entry.dropped then
      entry.sequence := contexts[context].pages[page].sequence;
      assert contexts[context].pages[page].owner = rank "write uses another rank's translation";
      assert index > last_write[rank] "data write out of index order";
      last_write[rank] := index;
      push_slave(rank, false, index);
    end;
    push_tracker(rank, entry);

    staged[rank][index] := false;
    slots_used := slots_used - 1;
    contexts[context].outstanding := contexts[context].outstanding + 1;
    contexts[context].next_index := index + 1;

    -- leaving a page drops it, and the last chunk drops every data page
    if index + 1 = CHUNKS then
      for data_page : page_t do
        if data_page != FLAG_PAGE & contexts[context].pages[data_page].state != PENDING then
          clear_page(contexts[context].pages[data_page]);
        end;
      end;
    elsif page_of(index + 1) != page then
      clear_page(contexts[context].pages[page]);
    end;
  end;
endruleset;

-- FLAG
ruleset context : context_t do
  rule "flag translated"
    contexts[context].busy
    & contexts[context].next_index = CHUNKS
    & contexts[context].flag_state = FLAG_NONE
    & (contexts[context].pages[FLAG_PAGE].state = HELD
       | contexts[context].pages[FLAG_PAGE].state = FAULTED)
  ==>
  begin
    contexts[context].flag_state := FLAG_WAITING;
    contexts[context].flag_dropped := contexts[context].pages[FLAG_PAGE].state = FAULTED;
    contexts[context].flag_epoch := epoch;
    if !contexts[context].flag_dropped then
      contexts[context].flag_owner := contexts[context].pages[FLAG_PAGE].owner;
      contexts[context].flag_sequence := contexts[context].pages[FLAG_PAGE].sequence;
    end;
    clear_page(contexts[context].pages[FLAG_PAGE]);
  end;

  rule "flag write"
    contexts[context].busy
    & contexts[context].flag_state = FLAG_WAITING
    & contexts[context].outstanding = 0
    & !contexts[context].failed
    & tracker_total() < ENTRIES
  ==>
  var rank : rank_t;
  var entry : tracker_entry_t;
  begin
    rank := contexts[context].rank;
    entry.flag := true;
    entry.dropped := contexts[context].flag_dropped;
    entry.responded := false;
    entry.index := CHUNKS - 1;
    entry.epoch := contexts[context].flag_epoch;
    if !entry.dropped then
      entry.sequence := contexts[context].flag_sequence;
      assert contexts[context].flag_owner = rank "flag uses another rank's translation";
      assert data_retired[rank] = CHUNKS "flag before every data response";
      assert !rank_failed[rank] "flag after a failed write";
      push_slave(rank, true, CHUNKS - 1);
    end;
    push_tracker(rank, entry);
    contexts[context].flag_state := FLAG_ISSUED;
  end;
endruleset;

-- AXI SLAVE
ruleset rank : rank_t; failing : boolean do
  rule "write response"
    slave_count[rank] > 0 & (!failing | errors_left > 0)
  ==>
  var target : 0 .. ENTRIES;
  begin
    target := ENTRIES;
    for entry : entry_t do
      if target = ENTRIES & entry < tracker_count[rank]
         & !tracker[rank][entry].dropped & !tracker[rank][entry].responded then
        target := entry;
      end;
    end;
    if target = ENTRIES then
      error "write response with no outstanding write of its ID";
    end;
    assert tracker[rank][target].flag = slave[rank][0].flag
           & tracker[rank][target].index = slave[rank][0].index
           "write response retires the wrong write";
    tracker[rank][target].responded := true;
    tracker[rank][target].write_error := failing;
    if failing then
      errors_left := errors_left - 1;
    end;
    pop_slave(rank);
  end;
endruleset;

-- RETIRE AND COMPLETION COUNTING
ruleset rank : rank_t do
  rule "retire"
    tracker_count[rank] > 0
    & (tracker[rank][0].dropped | tracker[rank][0].responded)
  ==>
  var entry : tracker_entry_t;
  var context : 0 .. CONTEXTS;
  var failed : boolean;
  begin
    entry := tracker[rank][0];
    pop_tracker(rank);
    context := context_of(rank);
    assert context != CONTEXTS "retire for a rank without a context";
    failed := entry.dropped | (!entry.dropped & entry.write_error);

    words[rank].fault := words[rank].fault | entry.dropped;
    words[rank].write_error := words[rank].write_error | (!entry.dropped & entry.write_error);
    rank_dropped[rank] := rank_dropped[rank] | entry.dropped;
    rank_error[rank] := rank_error[rank] | (!entry.dropped & entry.write_error);

    if entry.flag then
      flag_retired[rank] := true;
      send_record(context);
    else
      words[rank].count := words[rank].count + 1;
      data_retired[rank] := data_retired[rank] + 1;
      rank_failed[rank] := rank_failed[rank] | failed;
      contexts[context].outstanding := contexts[context].outstanding - 1;
      contexts[context].failed := contexts[context].failed | failed;
      -- without a flag the record goes at the last data retirement
      if contexts[context].outstanding = 0
         & contexts[context].next_index = CHUNKS
         & contexts[context].failed then
        send_record(context);
      end;
    end;
  end;
endruleset;

-- COMPLETION CONSUMER
rule "completion record"
  record_count > 0
==>
var rank : rank_t;
begin
  rank := records[0].rank;
  if operation[rank] = operations_of(rank) | lowest_unsent(rank) != CHUNKS then
    error "unexpected completion record";
  end;
  assert data_retired[rank] = CHUNKS & tracker_count[rank] = 0 "completion before the last response";
  assert flag_retired[rank] = !rank_failed[rank] "completion without its flag";
  assert records[0].count = CHUNKS "completion count wrong";
  assert records[0].fault = rank_dropped[rank] "completion fault bit wrong";
  assert records[0].write_error = rank_error[rank] "completion error bit wrong";

  for entry : 0 .. CONTEXTS - 1 do
    if entry + 1 < record_count then
      records[entry] := records[entry + 1];
    end;
  end;
  record_count := record_count - 1;
  undefine records[record_count];

  -- the rank is out of progress and its number can be reused
  operation[rank] := operation[rank] + 1;
  for index : index_t do
    sent[rank][index] := false;
  end;
  last_write[rank] := -1;
  data_retired[rank] := 0;
  rank_failed[rank] := false;
  rank_dropped[rank] := false;
  rank_error[rank] := false;
  flag_retired[rank] := false;
end;

-- INVALIDATION
rule "write INVALIDATE"
  invalidate_writes_left > 0
==>
begin
  invalidate_writes_left := invalidate_writes_left - 1;
  -- a second request while busy waits for the first, because the one-bit
  -- epoch cannot tell apart writes from before both
  if invalidate_active then
    invalidate_pending := true;
  else
    start_invalidation();
  end;
end;

rule "invalidation done"
  invalidate_active & !old_epoch_writes()
==>
begin
  for rank : rank_t do
    for entry : entry_t do
      if entry < tracker_count[rank] & !tracker[rank][entry].dropped then
        assert tracker[rank][entry].sequence = invalidations_started
               "invalidation done before an older write's response";
      end;
    end;
    for page : page_t do
      if cache[rank][page].valid then
        assert cache[rank][page].sequence = invalidations_started "cache keeps an invalidated page";
      end;
    end;
  end;
  for context : context_t do
    if contexts[context].busy then
      if contexts[context].flag_state != FLAG_NONE & !contexts[context].flag_dropped then
        assert contexts[context].flag_sequence = invalidations_started
               "invalidation done before an older flag's response";
      end;
      for page : page_t do
        if contexts[context].pages[page].state = HELD then
          assert contexts[context].pages[page].sequence = invalidations_started
                 "context keeps an invalidated page";
        end;
      end;
    end;
  end;
  invalidate_active := false;
  if invalidate_pending then
    invalidate_pending := false;
    start_invalidation();
  end;
end;

-- END OF RUN
rule "finished"
  forall rank : rank_t do operation[rank] = operations_of(rank) end
  & invalidate_writes_left = 0 & !invalidate_active
==>
begin
end;

-- INVARIANTS
invariant "slot bound"
  slots_used <= SLOTS;

invariant "tracker bound"
  tracker_total() <= ENTRIES;

invariant "flag only after a clean rank"
  forall context : context_t do
    (contexts[context].busy & contexts[context].flag_state = FLAG_ISSUED)
    -> (data_retired[contexts[context].rank] = CHUNKS & !rank_failed[contexts[context].rank])
  end;
