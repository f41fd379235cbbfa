const
  COUNTERS : 2;
  ENTRIES : 3;
  COUNT_MAX : 3;
  THRESHOLD_MAX : 3;
  OPERATIONS : 5;
  ITEM_DEPTH : 3;
  FIRE_DEPTH : 3;
  WRITE_DEPTH : 2;

  -- false selects the list manager without its ordering fixes
  NEWEST_ITEM_ONLY : true;
  MERGED_PASS : true;

type
  counter_t : scalarset(COUNTERS);
  entry_t : 0..ENTRIES-1;
  entry_count_t : 0..ENTRIES;
  count_t : 0..COUNT_MAX;
  threshold_t : 1..THRESHOLD_MAX;
  operation_t : 0..OPERATIONS-1;
  operation_count_t : 0..OPERATIONS;
  item_index_t : 0..ITEM_DEPTH-1;
  item_count_t : 0..ITEM_DEPTH;
  fire_index_t : 0..FIRE_DEPTH-1;
  fire_count_t : 0..FIRE_DEPTH;
  write_index_t : 0..WRITE_DEPTH-1;
  write_count_t : 0..WRITE_DEPTH;
  stage_t : 1..4;
  kind_t : enum { ADD, SET, APPEND };
  item_kind_t : enum { POP_PASS, QUEUED_APPEND };

  word_t : record
    count : count_t;
    head_valid : boolean;
    head : entry_t;
    head_threshold : threshold_t;
  end;

  entry_record : record
    action : operation_t;
    next_valid : boolean;
    next : entry_t;
    next_threshold : threshold_t;
  end;

  stage_record : record
    valid : boolean;
    kind : kind_t;
    counter : counter_t;
    operand : count_t;
    action : operation_t;
    hit : boolean;
    read_word : word_t;
    word : word_t;
    head_entry : entry_record;
  end;

  window_record : record
    valid : boolean;
    filled : boolean;
    word : word_t;
  end;

  write_record : record
    counter : counter_t;
    word : word_t;
  end;

  item_record : record
    kind : item_kind_t;
    counter : counter_t;
    highest : count_t;
    threshold : threshold_t;
    action : operation_t;
    fired : boolean;
  end;

  reference_entry : record
    threshold : threshold_t;
    action : operation_t;
  end;

  append_record : record
    accepted : boolean;
    counter : counter_t;
    threshold : threshold_t;
    reference_fired : boolean;
    bank_fired : boolean;
    cause : operation_t;
  end;

  cause_record : record
    valid : boolean;
    threshold : threshold_t;
  end;

var
  offer : stage_record;
  stages : array [stage_t] of stage_record;
  sram : array [counter_t] of word_t;
  window : array [counter_t] of window_record;
  entries : array [entry_t] of entry_record;
  free_valid : boolean;
  free_head : entry_t;
  free_count : entry_count_t;
  reserved : entry_count_t;
  writes : array [write_index_t] of write_record;
  write_used : write_count_t;
  items : array [item_index_t] of item_record;
  item_used : item_count_t;
  fires : array [fire_index_t] of operation_t;
  fire_used : fire_count_t;
  hold : boolean;
  hold_seen : boolean;
  arrived : boolean;
  issued : operation_count_t;

  reference_count : array [counter_t] of count_t;
  reference_list : array [counter_t] of array [entry_t] of reference_entry;
  reference_length : array [counter_t] of entry_count_t;
  appends : array [operation_t] of append_record;
  causes : array [operation_t] of cause_record;

-- serial reference

procedure reference_fire(action : operation_t; cause : operation_t);
begin
  appends[action].reference_fired := true;
  appends[action].cause := cause;
end;

procedure reference_apply(operation : stage_record; refused : boolean);
var
  c : counter_t;
  value : count_t;
  position : entry_count_t;
begin
  c := operation.counter;

  switch operation.kind
  case ADD, SET:
    if operation.kind = ADD then
      if reference_count[c] + operation.operand > COUNT_MAX then
        value := COUNT_MAX;
      else
        value := reference_count[c] + operation.operand;
      end;
    else
      value := operation.operand;
    end;
    reference_count[c] := value;
    while reference_length[c] > 0 & reference_list[c][0].threshold <= value do
      reference_fire(reference_list[c][0].action, operation.action);
      for i := 0 to ENTRIES - 2 do
        if i + 1 < reference_length[c] then
          reference_list[c][i] := reference_list[c][i + 1];
        end;
      end;
      undefine reference_list[c][reference_length[c] - 1];
      reference_length[c] := reference_length[c] - 1;
    end;

  case APPEND:
    if !refused then
      appends[operation.action].accepted := true;
      appends[operation.action].counter := c;
      appends[operation.action].threshold := operation.operand;
      if reference_count[c] >= operation.operand then
        reference_fire(operation.action, operation.action);
      else
        assert reference_length[c] < ENTRIES "serial list overflow";
        position := 0;
        while position < reference_length[c] & reference_list[c][position].threshold <= operation.operand do
          position := position + 1;
        end;
        for i := ENTRIES - 1 to 1 by -1 do
          if i > position & i <= reference_length[c] then
            reference_list[c][i] := reference_list[c][i - 1];
          end;
        end;
        reference_list[c][position].threshold := operation.operand;
        reference_list[c][position].action := operation.action;
        reference_length[c] := reference_length[c] + 1;
      end;
    end;
  end;
end;

-- fire queue with order checks

procedure fire(action : operation_t);
var
  cause : operation_t;
begin
  assert fire_used < FIRE_DEPTH "fire queue overflow";
  assert appends[action].accepted "fire of an append answered with error";
  assert !appends[action].bank_fired "entry fired twice";
  assert appends[action].reference_fired "fire that the serial order does not give";

  for j : operation_t do
    if j < action & appends[j].accepted then
      if appends[j].counter = appends[action].counter & appends[j].threshold = appends[action].threshold then
        assert appends[j].bank_fired "equal thresholds fired out of append order";
      end;
    end;
  end;

  cause := appends[action].cause;
  if causes[cause].valid then
    assert appends[action].threshold >= causes[cause].threshold "fires of one operation out of threshold order";
  end;
  causes[cause].valid := true;
  causes[cause].threshold := appends[action].threshold;

  appends[action].bank_fired := true;
  fires[fire_used] := action;
  fire_used := fire_used + 1;
end;

-- free list

procedure free_push(e : entry_t);
begin
  undefine entries[e];
  entries[e].next_valid := free_valid;
  if free_valid then
    entries[e].next := free_head;
  end;
  free_head := e;
  free_valid := true;
  free_count := free_count + 1;
end;

function free_pop() : entry_t;
var
  e : entry_t;
begin
  assert free_valid & free_count >= reserved & reserved > 0 "allocation without a reserved entry";
  e := free_head;
  if entries[e].next_valid then
    free_head := entries[e].next;
  else
    free_valid := false;
    undefine free_head;
  end;
  free_count := free_count - 1;
  undefine entries[e];
  return e;
end;

-- counter words

function newest_word(c : counter_t) : word_t;
begin
  if window[c].valid & window[c].filled then
    return window[c].word;
  end;
  return sram[c];
end;

procedure store_word(c : counter_t; word : word_t);
begin
  sram[c] := word;
  if window[c].valid then
    window[c].word := word;
    window[c].filled := true;
  end;
end;

procedure pop_head(var word : word_t; head_entry : entry_record);
var
  e : entry_t;
begin
  e := word.head;
  fire(head_entry.action);
  word.head_valid := head_entry.next_valid;
  if head_entry.next_valid then
    word.head := head_entry.next;
    word.head_threshold := head_entry.next_threshold;
  else
    undefine word.head;
    undefine word.head_threshold;
  end;
  free_push(e);
end;

-- list manager queue

procedure enqueue_item(kind : item_kind_t; c : counter_t; highest : count_t; operation : stage_record);
begin
  assert item_used < ITEM_DEPTH "list manager queue overflow";
  items[item_used].kind := kind;
  items[item_used].counter := c;
  items[item_used].highest := highest;
  items[item_used].fired := false;
  if kind = QUEUED_APPEND then
    items[item_used].threshold := operation.operand;
    items[item_used].action := operation.action;
  end;
  item_used := item_used + 1;
end;

procedure dequeue_item();
begin
  for i : item_index_t do
    if i + 1 < item_used then
      items[i] := items[i + 1];
    end;
  end;
  undefine items[item_used - 1];
  item_used := item_used - 1;
end;

function counter_pending(c : counter_t) : boolean;
begin
  for i : item_index_t do
    if i < item_used then
      if items[i].counter = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a held operation raises only the newest item of its counter, because an
-- older item must not pop against counts granted after a later append
procedure raise_items(c : counter_t; value : count_t; operation : stage_record);
var
  found : boolean;
begin
  found := false;
  for i := ITEM_DEPTH - 1 to 0 by -1 do
    if i < item_used then
      if items[i].counter = c & (!NEWEST_ITEM_ONLY | !found) then
        if items[i].highest < value then
          items[i].highest := value;
        end;
        found := true;
      end;
    end;
  end;
  if !found then
    enqueue_item(POP_PASS, c, value, operation);
  end;
end;

-- stage 4: add, compare, pop, response

procedure compare_stage();
var
  operation : stage_record;
  c : counter_t;
  word : word_t;
  value : count_t;
  refused : boolean;
  pending : boolean;
begin
  operation := stages[4];
  c := operation.counter;
  word := operation.word;
  pending := item_used > 0;

  switch operation.kind
  case ADD:
    if word.count + operation.operand > COUNT_MAX then
      value := COUNT_MAX;
    else
      value := word.count + operation.operand;
    end;
  case SET:
    value := operation.operand;
  case APPEND:
    value := word.count;
  end;

  refused := operation.kind = APPEND & free_count - reserved = 0;

  -- response carries the count before the operation
  assert word.count = reference_count[c] "response count differs from the serial order";
  reference_apply(operation, refused);
  word.count := value;

  if operation.kind = APPEND then
    if !refused then
      reserved := reserved + 1;
      if pending | value < operation.operand then
        enqueue_item(QUEUED_APPEND, c, value, operation);
      else
        fire(operation.action);
        reserved := reserved - 1;
      end;
    end;
  elsif pending then
    raise_items(c, value, operation);
  elsif word.head_valid & value >= word.head_threshold then
    pop_head(word, operation.head_entry);
    if word.head_valid & value >= word.head_threshold then
      enqueue_item(POP_PASS, c, value, operation);
    end;
  end;

  window[c].word := word;
  window[c].filled := true;
  assert write_used < WRITE_DEPTH "write-back queue overflow";
  writes[write_used].counter := c;
  writes[write_used].word := word;
  write_used := write_used + 1;
end;

-- stage 3: correct, forward, speculative head read

procedure forward_stage();
var
  c : counter_t;
  word : word_t;
begin
  c := stages[3].counter;
  if stages[3].hit then
    assert window[c].filled "window hit before its word is known";
    word := window[c].word;
  else
    word := stages[3].read_word;
  end;
  undefine stages[3].read_word;

  assert word.count = reference_count[c] "stale count forwarded";
  if !counter_pending(c) then
    assert word.head_valid = (reference_length[c] > 0) "stale head forwarded";
    if word.head_valid then
      assert word.head_threshold = reference_list[c][0].threshold "stale head threshold forwarded";
      assert entries[word.head].action = reference_list[c][0].action "stale head pointer forwarded";
    end;
  end;

  stages[3].word := word;
  window[c].word := word;
  window[c].filled := true;
  if word.head_valid then
    stages[3].head_entry := entries[word.head];
  end;
end;

-- stage 1: window lookup and counter read

procedure lookup_stage();
var
  c : counter_t;
begin
  c := stages[1].counter;
  stages[1].hit := window[c].valid;
  if !window[c].valid then
    stages[1].read_word := sram[c];
    window[c].valid := true;
    window[c].filled := false;
    undefine window[c].word;
  end;
end;

procedure write_back();
begin
  sram[writes[0].counter] := writes[0].word;
  for i : write_index_t do
    if i + 1 < write_used then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[write_used - 1];
  write_used := write_used - 1;
end;

procedure release_windows();
var
  keep : boolean;
begin
  for c : counter_t do
    if window[c].valid then
      keep := counter_pending(c);
      for s := 1 to 3 do
        if stages[s].valid then
          if stages[s].counter = c then
            keep := true;
          end;
        end;
      end;
      for i : write_index_t do
        if i < write_used then
          if writes[i].counter = c then
            keep := true;
          end;
        end;
      end;
      if !keep then
        undefine window[c];
        window[c].valid := false;
      end;
    end;
  end;
end;

-- list manager, one step a cycle while the loop is empty

procedure insert_entry(c : counter_t; threshold : threshold_t; action : operation_t);
var
  word : word_t;
  previous_valid : boolean;
  previous : entry_t;
  current_valid : boolean;
  current : entry_t;
  current_threshold : threshold_t;
  e : entry_t;
begin
  word := newest_word(c);
  previous_valid := false;
  current_valid := word.head_valid;
  if current_valid then
    current := word.head;
    current_threshold := word.head_threshold;
  end;

  -- equal thresholds stay ahead of the new entry
  while current_valid & current_threshold <= threshold do
    previous_valid := true;
    previous := current;
    current_valid := entries[previous].next_valid;
    if current_valid then
      current := entries[previous].next;
      current_threshold := entries[previous].next_threshold;
    end;
  end;

  e := free_pop();
  entries[e].action := action;
  entries[e].next_valid := current_valid;
  if current_valid then
    entries[e].next := current;
    entries[e].next_threshold := current_threshold;
  end;

  if previous_valid then
    entries[previous].next_valid := true;
    entries[previous].next := e;
    entries[previous].next_threshold := threshold;
  else
    word.head_valid := true;
    word.head := e;
    word.head_threshold := threshold;
    store_word(c, word);
  end;
end;

procedure list_manager_step();
var
  c : counter_t;
  word : word_t;
  limit : boolean;
begin
  c := items[0].counter;
  word := newest_word(c);

  -- a queued append takes its sorted place in the pass, so the fires of one
  -- operation stay in threshold order
  limit := false;
  if word.head_valid then
    limit := word.head_threshold <= items[0].highest;
    if MERGED_PASS & items[0].kind = QUEUED_APPEND & !items[0].fired then
      limit := limit & word.head_threshold <= items[0].threshold;
    end;
  end;

  if limit then
    if fire_used < FIRE_DEPTH then
      pop_head(word, entries[word.head]);
      store_word(c, word);
    end;
  elsif items[0].kind = QUEUED_APPEND & !items[0].fired then
    if items[0].threshold <= items[0].highest then
      if fire_used < FIRE_DEPTH then
        fire(items[0].action);
        reserved := reserved - 1;
        items[0].fired := true;
      end;
    else
      insert_entry(c, items[0].threshold, items[0].action);
      reserved := reserved - 1;
      dequeue_item();
    end;
  else
    dequeue_item();
  end;
end;

-- checks

function loop_empty() : boolean;
begin
  for s : stage_t do
    if stages[s].valid then
      return false;
    end;
  end;
  return write_used = 0;
end;

function owners_consistent() : boolean;
var
  seen : array [entry_t] of boolean;
  word : word_t;
  valid : boolean;
  e : entry_t;
  steps : 0..ENTRIES + 1;
  total : 0..ENTRIES + 1;
begin
  for i : entry_t do
    seen[i] := false;
  end;
  total := 0;

  for c : counter_t do
    word := newest_word(c);
    valid := word.head_valid;
    if valid then
      e := word.head;
    end;
    while valid do
      if seen[e] | total = ENTRIES then
        return false;
      end;
      seen[e] := true;
      total := total + 1;
      valid := entries[e].next_valid;
      if valid then
        e := entries[e].next;
      end;
    end;
  end;

  valid := free_valid;
  if valid then
    e := free_head;
  end;
  steps := 0;
  while valid do
    if seen[e] | total = ENTRIES then
      return false;
    end;
    seen[e] := true;
    total := total + 1;
    steps := steps + 1;
    valid := entries[e].next_valid;
    if valid then
      e := entries[e].next;
    end;
  end;

  return total = ENTRIES & steps = free_count & reserved <= free_count;
end;

function lists_match_reference() : boolean;
var
  word : word_t;
  valid : boolean;
  e : entry_t;
  threshold : threshold_t;
  position : entry_count_t;
begin
  for c : counter_t do
    word := newest_word(c);
    if word.count != reference_count[c] then
      return false;
    end;
    valid := word.head_valid;
    if valid then
      e := word.head;
      threshold := word.head_threshold;
    end;
    position := 0;
    while valid do
      if position = reference_length[c] then
        return false;
      end;
      if reference_list[c][position].threshold != threshold | reference_list[c][position].action != entries[e].action then
        return false;
      end;
      position := position + 1;
      valid := entries[e].next_valid;
      if valid then
        threshold := entries[e].next_threshold;
        e := entries[e].next;
      end;
    end;
    if position != reference_length[c] then
      return false;
    end;
  end;
  return true;
end;

procedure initialize();
begin
  undefine offer;
  offer.valid := false;
  undefine stages;
  for s : stage_t do
    stages[s].valid := false;
  end;
  undefine window;
  for c : counter_t do
    sram[c].count := 0;
    sram[c].head_valid := false;
    undefine sram[c].head;
    undefine sram[c].head_threshold;
    window[c].valid := false;
    reference_count[c] := 0;
    reference_length[c] := 0;
    undefine reference_list[c];
  end;

  undefine entries;
  for e : entry_t do
    entries[e].next_valid := e < ENTRIES - 1;
    if e < ENTRIES - 1 then
      entries[e].next := e + 1;
    end;
  end;
  free_valid := true;
  free_head := 0;
  free_count := ENTRIES;
  reserved := 0;

  undefine writes;
  write_used := 0;
  undefine items;
  item_used := 0;
  undefine fires;
  fire_used := 0;
  hold := false;
  hold_seen := false;
  arrived := false;
  issued := 0;

  undefine appends;
  undefine causes;
  for a : operation_t do
    appends[a].accepted := false;
    appends[a].reference_fired := false;
    appends[a].bank_fired := false;
    causes[a].valid := false;
  end;
end;

startstate "reset"
begin
  initialize();
end;

-- the spine grants an operation for the coming cycle
ruleset kind : kind_t; counter : counter_t; operand : count_t do
  rule "grant"
    !offer.valid & issued < OPERATIONS & !hold_seen & !arrived &
    (kind = SET | operand >= 1) &
    (kind != APPEND | operand <= THRESHOLD_MAX)
  ==>
  begin
    offer.valid := true;
    offer.kind := kind;
    offer.counter := counter;
    offer.operand := operand;
    offer.action := issued;
    issued := issued + 1;
  end;
end;

-- one clock cycle, with whether the fire link takes a word
ruleset drain : boolean do
  rule "cycle"
    drain -> fire_used > 0
  ==>
  var
    uncompared : 0..4;
    manager_ready : boolean;
    arrive : boolean;
  begin
    arrive := offer.valid;
    manager_ready := item_used > 0 & loop_empty() & !arrive;

    -- fire link
    if drain then
      for i : fire_index_t do
        if i + 1 < fire_used then
          fires[i] := fires[i + 1];
        end;
      end;
      undefine fires[fire_used - 1];
      fire_used := fire_used - 1;
    end;

    -- counter write-back in a cycle without a counter read
    if write_used > 0 & !stages[1].valid then
      write_back();
    end;

    if stages[4].valid then
      compare_stage();
    end;
    if stages[3].valid then
      forward_stage();
    end;
    if stages[1].valid then
      lookup_stage();
    end;

    release_windows();

    if manager_ready then
      list_manager_step();
    end;

    -- hold for cycle t+1 covers one more grant
    uncompared := 0;
    for s := 1 to 3 do
      if stages[s].valid then
        uncompared := uncompared + 1;
      end;
    end;
    if arrive then
      uncompared := uncompared + 1;
    end;
    hold_seen := hold;
    hold := item_used > 0 | fire_used + uncompared + 1 > FIRE_DEPTH;

    -- advance the pipeline
    stages[4] := stages[3];
    stages[3] := stages[2];
    stages[2] := stages[1];
    stages[1] := offer;
    undefine offer;
    offer.valid := false;
    arrived := arrive;
  end;
end;

rule "finish"
  issued = OPERATIONS & !offer.valid & item_used = 0 & fire_used = 0 & loop_empty()
==>
begin
  for a : operation_t do
    assert appends[a].reference_fired = appends[a].bank_fired "fire lost";
  end;
  assert lists_match_reference() "lists or counts differ from the serial order";
  assert reserved = 0 "reservation left over";
  initialize();
end;

invariant "entry owners"
  owners_consistent();
