const
  COUNTERS : 2;
  ENTRIES : 3;
  COUNT_MAX : 3;
  THRESHOLD_MAX : 3;
  OPERATIONS : 5;
  ITEM_DEPTH : 6;
  WRITE_DEPTH : 2;
  FIRE_DEPTH : 16;
  FIRE_HOLD : 11;
  HEAD_WAIT : 3;

  -- planted faults, none while FAULT is 0
  SKIP_ANY_ITEM : 2;
  SKIP_NEVER : 3;
  NO_FLIGHT_WAIT : 4;
  LEAVE_IN_FLIGHT : 5;
  NO_HEAD_HANDOVER : 6;
  NO_RAISE_SHIFT : 7;
  SHORT_HEAD_WAIT : 8;
  SLOT_ONE_CYCLE : 9;
  FIRE_BESIDE_LOOP : 10;
  WINDOW_EARLY_CLOSE : 11;
  REFUSE_ON_EMPTY : 12;
  WALK_PAST_EQUAL : 13;
  BEHIND_NO_POP : 14;
  RAISE_EVERY_ITEM : 15;
  READ_BEFORE_RESULT : 16;
  NO_HEAD_HOLD : 17;
  NO_FIRE_MARGIN : 18;
  WRITE_BEHIND_READS : 19;
  HEAD_FROM_ITEM : 20;
  QUEUE_MARGIN_ONE : 21;
  SKIP_MISSES_FIRES : 22;
  FAULT : 0;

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
  fire_count_t : 0..FIRE_DEPTH;
  write_index_t : 0..WRITE_DEPTH-1;
  write_count_t : 0..WRITE_DEPTH;
  stage_t : 1..5;
  wait_t : 0..HEAD_WAIT;
  kind_t : enum { ADD, SET, APPEND, POP, HEAD };
  state_t : enum { IDLE, FIRE_NOW, POP_ISSUE, POP_WAIT, WALK_READ, WALK_CHECK,
                   ALLOCATE_READ, ALLOCATE_CHECK, WRITE_NEW, WRITE_PREDECESSOR,
                   HEAD_ISSUE, HEAD_WAITING, POP_DECIDE };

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
    pointer : entry_t;
    hit : boolean;
    read_word : word_t;
    word : word_t;
    head_entry : entry_record;
    skip : boolean;
    reached : boolean;
    pop : boolean;
    more : boolean;
    fire : boolean;
    fire_action : operation_t;
    create_append : boolean;
    append_reached : boolean;
    head_insert : boolean;
    raise_valid : boolean;
    raise : item_index_t;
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
    append : boolean;
    reached : boolean;
    counter : counter_t;
    highest : count_t;
    threshold : threshold_t;
    action : operation_t;
    head_valid : boolean;
    head : entry_t;
    head_threshold : threshold_t;
  end;

  head_record : record
    valid : boolean;
    head : entry_t;
    threshold : threshold_t;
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
  free_known : boolean;
  push_valid : boolean;
  push_pointer : entry_t;
  reserved : entry_count_t;
  writes : array [write_index_t] of write_record;
  write_used : write_count_t;
  items : array [item_index_t] of item_record;
  item_used : item_count_t;
  fire_used : fire_count_t;
  fire_floor : fire_count_t;
  hold : boolean;
  hold_seen : boolean;
  arrived : boolean;
  issued : operation_count_t;

  state : state_t;
  captured : boolean;
  captured_more : boolean;
  cursor : entry_t;
  head_insert : boolean;
  new_pointer : entry_t;
  fire_reserved : boolean;
  head_wait : wait_t;
  work : head_record;

  -- allocated entries that no list holds yet
  unlinked : array [entry_t] of boolean;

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
  else
  end;
end;

-- fire queue with order checks

function fire_level() : fire_count_t;
begin
  if FAULT = NO_FIRE_MARGIN then
    return FIRE_DEPTH - 1;
  end;
  return FIRE_HOLD;
end;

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
  free_known := true;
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
  free_known := false;
  free_count := free_count - 1;
  reserved := reserved - 1;
  undefine entries[e];
  unlinked[e] := true;
  return e;
end;

function entry_available() : boolean;
begin
  if FAULT = REFUSE_ON_EMPTY then
    return free_count + (push_valid ? 1 : 0) > 0;
  end;
  return free_count + (push_valid ? 1 : 0) > reserved;
end;

function entry_next(entry : entry_record) : head_record;
var
  h : head_record;
begin
  undefine h;
  h.valid := entry.next_valid;
  if h.valid then
    h.head := entry.next;
    h.threshold := entry.next_threshold;
  end;
  return h;
end;

procedure write_entry(e : entry_t; action : operation_t; next : head_record);
begin
  entries[e].action := action;
  entries[e].next_valid := next.valid;
  if next.valid then
    entries[e].next := next.head;
    entries[e].next_threshold := next.threshold;
  else
    undefine entries[e].next;
    undefine entries[e].next_threshold;
  end;
end;

-- item queue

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

function item_head(i : item_index_t) : head_record;
var
  h : head_record;
begin
  undefine h;
  h.valid := items[i].head_valid;
  if h.valid then
    h.head := items[i].head;
    h.threshold := items[i].head_threshold;
  end;
  return h;
end;

function word_head(word : word_t) : head_record;
var
  h : head_record;
begin
  undefine h;
  h.valid := word.head_valid;
  if h.valid then
    h.head := word.head;
    h.threshold := word.head_threshold;
  end;
  return h;
end;

procedure set_item_head(i : item_index_t; h : head_record);
begin
  items[i].head_valid := h.valid;
  if h.valid then
    items[i].head := h.head;
    items[i].head_threshold := h.threshold;
  else
    undefine items[i].head;
    undefine items[i].head_threshold;
  end;
end;

-- the retiring item leaves before the new one takes the first free place,
-- and every item of its counter takes the head it leaves
procedure update_items(retire : boolean; final : head_record;
                       create : boolean; created : item_record;
                       raise_valid : boolean; raise : item_index_t; value : count_t);
var
  c : counter_t;
begin
  if retire then
    c := items[0].counter;
    for i : item_index_t do
      if i + 1 < item_used then
        items[i] := items[i + 1];
      end;
    end;
    undefine items[item_used - 1];
    item_used := item_used - 1;
  end;

  if create then
    assert item_used < ITEM_DEPTH "list manager queue overflow";
    items[item_used] := created;
    item_used := item_used + 1;
  elsif raise_valid & raise < item_used then
    if FAULT = RAISE_EVERY_ITEM then
      for i : item_index_t do
        if i < item_used then
          if items[i].counter = items[raise].counter & items[i].highest < value then
            items[i].highest := value;
          end;
        end;
      end;
    elsif items[raise].highest < value then
      items[raise].highest := value;
    end;
  end;

  if retire & FAULT != NO_HEAD_HANDOVER then
    for i : item_index_t do
      if i < item_used then
        if items[i].counter = c then
          set_item_head(i, final);
        end;
      end;
    end;
  end;
end;

-- counter words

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
      keep := false;
      for s := 1 to 4 do
        if stages[s].valid then
          if stages[s].counter = c then
            keep := true;
          end;
        end;
      end;
      for i : write_index_t do
        if i < write_used then
          if writes[i].counter = c & FAULT != WINDOW_EARLY_CLOSE then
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

-- cycle 1: window lookup and counter read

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

-- cycle 3: word from the window or the sram, speculative head read

procedure forward_stage(var spec_valid : boolean; var spec_pointer : entry_t);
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

  stages[3].word := word;
  if (stages[3].kind = ADD | stages[3].kind = SET | stages[3].kind = POP) & word.head_valid then
    spec_valid := true;
    spec_pointer := word.head;
    stages[3].head_entry := entries[word.head];
  end;
end;

-- cycle 4: add or set, compare, pop, response

function newest_item(c : counter_t; var index : item_index_t) : boolean;
var
  found : boolean;
begin
  found := false;
  for i : item_index_t do
    if i < item_used then
      if items[i].counter = c & !(FAULT = SKIP_MISSES_FIRES & items[i].reached) then
        found := true;
        index := i;
      end;
    end;
  end;
  return found;
end;

procedure compare_stage();
var
  operation : stage_record;
  c : counter_t;
  word : word_t;
  value : count_t;
  found : boolean;
  held : boolean;
  port : boolean;
  available : boolean;
  refused : boolean;
  index : item_index_t;
  limit : count_t;
begin
  operation := stages[4];
  c := operation.counter;
  word := operation.word;
  port := operation.kind = ADD | operation.kind = SET | operation.kind = APPEND;
  found := newest_item(c, index);
  held := found;
  if FAULT = SKIP_ANY_ITEM then
    held := item_used > 0;
  elsif FAULT = SKIP_NEVER then
    held := false;
  end;
  available := entry_available();

  operation.skip := held & port;
  operation.raise_valid := held & found & port & (operation.kind = ADD | operation.kind = SET);
  if operation.raise_valid then
    operation.raise := index;
  end;

  switch operation.kind
  case ADD:
    if word.count + operation.operand > COUNT_MAX then
      value := COUNT_MAX;
    else
      value := word.count + operation.operand;
    end;
  case SET:
    value := operation.operand;
  else
    value := word.count;
  end;

  -- a pop compares against its highest count, an update against its new count
  if operation.kind = POP then
    limit := operation.operand;
  else
    limit := value;
  end;

  operation.reached := word.head_valid & (operation.kind = ADD | operation.kind = SET | operation.kind = POP) &
                       limit >= word.head_threshold;
  operation.pop := operation.reached & !operation.skip;

  if port then
    assert word.count = reference_count[c] "response count differs from the serial order";
    if !operation.skip then
      assert word.head_valid = (reference_length[c] > 0) "stale head forwarded";
      if word.head_valid then
        assert word.head_threshold = reference_list[c][0].threshold "stale head threshold forwarded";
        assert entries[word.head].action = reference_list[c][0].action "stale head pointer forwarded";
      end;
    end;
  end;

  operation.fire := false;
  operation.create_append := false;
  operation.append_reached := false;
  operation.head_insert := false;
  if operation.kind = APPEND then
    operation.append_reached := word.count >= operation.operand;
    refused := !operation.append_reached & !available;
    reference_apply(operation, refused);
    if operation.append_reached then
      operation.create_append := held;
      operation.fire := !held;
      operation.fire_action := operation.action;
    elsif available then
      operation.create_append := true;
      reserved := reserved + 1;
      operation.head_insert := !word.head_valid | operation.operand < word.head_threshold;
    end;
  elsif port then
    reference_apply(operation, false);
  end;

  word.count := value;
  if operation.pop then
    operation.fire := true;
    operation.fire_action := operation.head_entry.action;
    operation.pointer := word.head;
    word.head_valid := operation.head_entry.next_valid;
    if word.head_valid then
      word.head := operation.head_entry.next;
      word.head_threshold := operation.head_entry.next_threshold;
    else
      undefine word.head;
      undefine word.head_threshold;
    end;
  elsif operation.kind = HEAD then
    word.head_valid := true;
    word.head := operation.pointer;
    word.head_threshold := operation.operand;
  end;
  operation.more := operation.pop & word.head_valid & limit >= word.head_threshold;

  -- fields that the result stage does not read
  operation.word := word;
  undefine operation.head_entry;
  undefine operation.hit;
  if !operation.create_append then
    undefine operation.operand;
    undefine operation.action;
    operation.append_reached := false;
    operation.head_insert := false;
  end;
  if !(operation.skip & operation.kind != APPEND) then
    operation.reached := false;
  end;
  if operation.skip then
    operation.more := false;
  end;
  if operation.kind = HEAD then
    undefine operation.pointer;
  end;
  stages[4] := operation;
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

-- newest word of a counter, with the head that a head operation still in
-- the loop will write
function newest_word(c : counter_t) : word_t;
var
  word : word_t;
  done : boolean;
begin
  done := false;
  if stages[5].valid then
    if stages[5].counter = c then
      word := stages[5].word;
      done := true;
    end;
  end;
  if !done then
    if window[c].valid & window[c].filled then
      word := window[c].word;
    else
      word := sram[c];
    end;
  end;
  for s := 4 to 1 by -1 do
    if stages[s].valid then
      if stages[s].kind = HEAD & stages[s].counter = c then
        word.head_valid := true;
        word.head := stages[s].pointer;
        word.head_threshold := stages[s].operand;
      end;
    end;
  end;
  return word;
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

  -- a popped entry is on its way back to the free list
  if stages[5].valid then
    if stages[5].pop then
      if seen[stages[5].pointer] then
        return false;
      end;
      seen[stages[5].pointer] := true;
      total := total + 1;
    end;
  end;
  if push_valid then
    if seen[push_pointer] | total = ENTRIES then
      return false;
    end;
    seen[push_pointer] := true;
    total := total + 1;
  end;
  for i : entry_t do
    if unlinked[i] then
      if seen[i] | total = ENTRIES then
        return false;
      end;
      seen[i] := true;
      total := total + 1;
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

  return total = ENTRIES & steps = free_count & reserved <= free_count + (push_valid ? 1 : 0);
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

procedure initialize(floor : fire_count_t);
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
  free_known := false;
  push_valid := false;
  undefine push_pointer;
  reserved := 0;

  undefine writes;
  write_used := 0;
  undefine items;
  item_used := 0;
  fire_used := floor;
  fire_floor := floor;
  hold := false;
  hold_seen := false;
  arrived := false;
  issued := 0;

  state := IDLE;
  captured := false;
  undefine captured_more;
  undefine cursor;
  head_insert := false;
  undefine new_pointer;
  fire_reserved := false;
  head_wait := 0;
  undefine work;
  for e : entry_t do
    unlinked[e] := false;
  end;

  undefine appends;
  undefine causes;
  for a : operation_t do
    appends[a].accepted := false;
    appends[a].reference_fired := false;
    appends[a].bank_fired := false;
    causes[a].valid := false;
  end;
end;

-- the fire queue holds no earlier words, or enough that one more raises hold
ruleset backlog : boolean do
  startstate "reset"
  begin
    initialize(backlog ? fire_level() - 1 : 0);
  end;
end;

-- the spine grants an operation for the coming cycle
ruleset kind : kind_t; counter : counter_t; operand : count_t do
  rule "grant"
    !offer.valid & issued < OPERATIONS & !hold_seen & !arrived &
    (kind = ADD | kind = SET | kind = APPEND) &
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

-- One clock cycle, with whether the fire link takes a word and whether the
-- list manager's access and the free push find their macro taken. The model
-- places each entry in a macro of its own, so a choice stands in for the
-- entries of the design that share one.
ruleset drain : boolean; lm_conflict : boolean; push_conflict : boolean do
  rule "cycle"
    (drain -> fire_used > fire_floor) &
    (lm_conflict -> (stages[3].valid | push_valid) & (state != IDLE | item_used > 0)) &
    (push_conflict -> push_valid & stages[3].valid)
  ==>
  var
    arrive : boolean;
    intake : boolean;
    fire_start : fire_count_t;
    fire_space : boolean;
    loop_fire : boolean;
    spec_valid : boolean;
    spec_pointer : entry_t;
    result : stage_record;
    result_internal : boolean;
    create : boolean;
    created : item_record;
    raise_valid : boolean;
    raise : item_index_t;
    raise_value : count_t;
    flight : boolean;
    flight_update : boolean;
    hint : boolean;
    slot_free : boolean;
    item_valid : boolean;
    item : item_record;
    start_head_insert : boolean;
    pop_wanted : boolean;
    head_leaves : boolean;
    fire_free : boolean;
    known_free : boolean;
    internal : stage_record;
    internal_valid : boolean;
    retire : boolean;
    final : head_record;
    access : boolean;
    lm_fire : boolean;
    next_state : state_t;
    read_entry : entry_record;
    walk_stop : boolean;
    new_next : head_record;
    queue_after : 0..ITEM_DEPTH + 1;
    queue_hold : boolean;
    hold_request : boolean;
    push_done : boolean;
    taken : boolean;
  begin
    arrive := offer.valid;
    intake := stages[1].valid;
    fire_start := fire_used;
    fire_space := fire_used != FIRE_DEPTH;

    -- fire link
    if drain then
      fire_used := fire_used - 1;
    end;

    -- counter write-back in a cycle without a counter read
    if FAULT = WRITE_BEHIND_READS then
      if write_used > 0 & !stages[1].valid & !stages[2].valid & !stages[3].valid then
        write_back();
      end;
    elsif write_used > 0 & !stages[1].valid then
      write_back();
    end;

    -- cycle 5: window, write-back, loop fire, free push, items
    loop_fire := false;
    result_internal := false;
    create := false;
    raise_valid := false;
    undefine created;
    undefine raise;
    undefine raise_value;
    undefine result;
    result.valid := false;
    if stages[5].valid then
      result := stages[5];
      if FAULT != READ_BEFORE_RESULT then
        window[result.counter].word := result.word;
        window[result.counter].filled := true;
      end;
      assert write_used < WRITE_DEPTH "write-back queue overflow";
      writes[write_used].counter := result.counter;
      writes[write_used].word := result.word;
      write_used := write_used + 1;

      if result.fire then
        loop_fire := true;
        fire(result.fire_action);
      end;

      if result.kind = POP then
        result_internal := true;
      elsif result.kind != HEAD then
        if result.create_append then
          create := true;
        elsif result.skip then
          if result.raise_valid then
            raise_valid := true;
            raise := result.raise;
            raise_value := result.word.count;
          else
            create := result.reached & (result.kind = ADD | result.kind = SET);
          end;
        else
          create := result.more;
        end;
        if create then
          created.append := result.create_append;
          created.reached := result.create_append & result.append_reached;
          created.counter := result.counter;
          created.highest := result.word.count;
          if result.create_append then
            created.threshold := result.operand;
            created.action := result.action;
          end;
          created.head_valid := result.word.head_valid;
          if result.word.head_valid then
            created.head := result.word.head;
            created.head_threshold := result.word.head_threshold;
          end;
        end;
      end;
    end;

    -- cycle 4
    if stages[4].valid then
      compare_stage();
    end;

    -- cycle 3
    spec_valid := false;
    undefine spec_pointer;
    if stages[3].valid then
      forward_stage(spec_valid, spec_pointer);
    end;
    if FAULT = READ_BEFORE_RESULT & result.valid then
      window[result.counter].word := result.word;
      window[result.counter].filled := true;
    end;

    -- cycle 1
    if stages[1].valid then
      lookup_stage();
    end;

    release_windows();

    -- free list push, held by a head read of its macro
    push_done := push_valid & !(spec_valid & (spec_pointer = push_pointer | push_conflict));
    taken := lm_conflict & (spec_valid | push_valid);

    -- list manager
    slot_free := hold & hold_seen & !intake;
    if FAULT = SLOT_ONE_CYCLE then
      slot_free := hold & !intake;
    end;
    item_valid := item_used > 0;
    undefine item;
    if item_valid then
      item := items[0];
    end;

    flight := false;
    flight_update := false;
    if item_valid then
      for s : stage_t do
        if stages[s].valid then
          if stages[s].counter = item.counter & (stages[s].kind = ADD | stages[s].kind = SET | stages[s].kind = APPEND) then
            flight := true;
            if stages[s].kind != APPEND then
              flight_update := true;
            end;
          end;
        end;
      end;
    end;

    hint := false;
    if stages[4].valid then
      hint := stages[4].head_insert;
    end;
    if result.valid then
      hint := hint | (result.create_append & result.head_insert);
    end;

    start_head_insert := false;
    pop_wanted := false;
    head_leaves := false;
    if item_valid then
      if item.append & !item.reached then
        if item.head_valid then
          start_head_insert := item.threshold < item.head_threshold;
        else
          start_head_insert := true;
        end;
      end;
      if item.append then
        head_leaves := !(item.highest >= item.threshold) & (!flight | FAULT = LEAVE_IN_FLIGHT);
      end;
      if state != IDLE & work.valid then
        pop_wanted := item.highest >= work.threshold;
      end;
    end;
    fire_free := fire_space & !loop_fire;
    if FAULT = FIRE_BESIDE_LOOP then
      fire_free := fire_space;
    end;
    known_free := free_known & !push_valid;

    undefine internal;
    internal.valid := false;
    internal_valid := false;
    retire := false;
    access := false;
    lm_fire := false;
    next_state := state;
    undefine new_next;

    -- head left by the retiring item, with the head operation of this cycle
    undefine final;
    if state = IDLE & item_valid then
      final := item_head(0);
    else
      final := work;
    end;

    switch state
    case IDLE:
      if item_valid then
        if !item.append then
          next_state := POP_ISSUE;
        elsif item.reached then
          next_state := FIRE_NOW;
        elsif start_head_insert then
          head_insert := true;
          if flight_update & FAULT != NO_FLIGHT_WAIT then
            next_state := IDLE;
          elsif item.highest >= item.threshold then
            fire_reserved := true;
            next_state := FIRE_NOW;
          elsif known_free then
            access := free_valid & !taken & !(spec_valid & spec_pointer = free_head);
            new_pointer := free_pop();
            new_next := item_head(0);
            if FAULT = HEAD_FROM_ITEM then
              new_next.valid := false;
            end;
            if access then
              write_entry(new_pointer, item.action, new_next);
            end;
            internal_valid := access & slot_free;
            if internal_valid then
              internal.valid := true;
              internal.kind := HEAD;
              internal.counter := item.counter;
              internal.operand := item.threshold;
              internal.pointer := new_pointer;
              retire := head_leaves;
              final.valid := true;
              final.head := new_pointer;
              final.threshold := item.threshold;
              next_state := head_leaves ? IDLE : HEAD_WAITING;
              head_wait := HEAD_WAIT;
            elsif access then
              next_state := HEAD_ISSUE;
            else
              next_state := WRITE_NEW;
            end;
          elsif !push_valid & !taken & !(spec_valid & spec_pointer = free_head) then
            next_state := ALLOCATE_CHECK;
          else
            next_state := ALLOCATE_READ;
          end;
        else
          head_insert := false;
          cursor := item.head;
          if !taken & !(spec_valid & spec_pointer = item.head) then
            next_state := WALK_CHECK;
          else
            next_state := WALK_READ;
          end;
        end;
      end;

    case FIRE_NOW:
      if fire_free then
        lm_fire := true;
        if fire_reserved then
          reserved := reserved - 1;
        end;
        fire_reserved := false;
        next_state := POP_DECIDE;
      end;

    case POP_ISSUE:
      if slot_free & fire_space then
        internal_valid := true;
        internal.valid := true;
        internal.kind := POP;
        internal.counter := item.counter;
        internal.operand := item.highest;
        next_state := POP_WAIT;
      end;

    case POP_WAIT:
      if captured then
        next_state := captured_more ? POP_ISSUE : POP_DECIDE;
      end;

    case WALK_READ:
      if !taken & !(spec_valid & spec_pointer = cursor) then
        next_state := WALK_CHECK;
      end;

    case WALK_CHECK:
      read_entry := entries[cursor];
      walk_stop := true;
      if read_entry.next_valid then
        if FAULT = WALK_PAST_EQUAL then
          walk_stop := !(read_entry.next_threshold < item.threshold);
        else
          walk_stop := !(read_entry.next_threshold <= item.threshold);
        end;
      end;
      if !walk_stop then
        cursor := read_entry.next;
        next_state := WALK_READ;
      elsif known_free then
        access := free_valid & !taken & !(spec_valid & spec_pointer = free_head);
        new_pointer := free_pop();
        if access then
          write_entry(new_pointer, item.action, entry_next(read_entry));
          next_state := WRITE_PREDECESSOR;
        else
          next_state := WRITE_NEW;
        end;
      else
        next_state := ALLOCATE_READ;
      end;

    case ALLOCATE_READ:
      if known_free then
        new_pointer := free_pop();
        next_state := WRITE_NEW;
      elsif !push_valid & !taken & !(spec_valid & spec_pointer = free_head) then
        next_state := ALLOCATE_CHECK;
      end;

    case ALLOCATE_CHECK:
      if push_valid then
        next_state := ALLOCATE_READ;
      else
        access := free_valid & !taken & !(spec_valid & spec_pointer = free_head);
        new_pointer := free_pop();
        if access then
          if head_insert then
            write_entry(new_pointer, item.action, work);
            next_state := HEAD_ISSUE;
          else
            write_entry(new_pointer, item.action, entry_next(entries[cursor]));
            next_state := WRITE_PREDECESSOR;
          end;
        else
          next_state := WRITE_NEW;
        end;
      end;

    case WRITE_NEW:
      if !taken & !(spec_valid & spec_pointer = new_pointer) then
        if head_insert then
          write_entry(new_pointer, item.action, work);
          next_state := HEAD_ISSUE;
        else
          write_entry(new_pointer, item.action, entry_next(entries[cursor]));
          next_state := WRITE_PREDECESSOR;
        end;
      end;

    case WRITE_PREDECESSOR:
      if !taken & !(spec_valid & spec_pointer = cursor) then
        entries[cursor].next_valid := true;
        entries[cursor].next := new_pointer;
        entries[cursor].next_threshold := item.threshold;
        assert unlinked[new_pointer] "predecessor write without its entry";
        unlinked[new_pointer] := false;
        if FAULT = BEHIND_NO_POP then
          retire := true;
          next_state := IDLE;
        else
          retire := !pop_wanted;
          next_state := pop_wanted ? POP_ISSUE : IDLE;
        end;
      end;

    case HEAD_ISSUE:
      if slot_free then
        internal_valid := true;
        internal.valid := true;
        internal.kind := HEAD;
        internal.counter := item.counter;
        internal.operand := item.threshold;
        internal.pointer := new_pointer;
        retire := head_leaves;
        final.valid := true;
        final.head := new_pointer;
        final.threshold := item.threshold;
        if head_leaves then
          next_state := IDLE;
        elsif item.highest >= item.threshold then
          next_state := POP_ISSUE;
        else
          head_wait := HEAD_WAIT;
          next_state := HEAD_WAITING;
        end;
      end;

    case HEAD_WAITING:
      if head_wait = 0 | (FAULT = SHORT_HEAD_WAIT & head_wait = 2) then
        next_state := POP_DECIDE;
      else
        head_wait := head_wait - 1;
      end;

    case POP_DECIDE:
      retire := !pop_wanted;
      next_state := pop_wanted ? POP_ISSUE : IDLE;
    end;

    if lm_fire then
      assert !loop_fire "two fire words in one cycle";
      fire(item.action);
    end;

    -- internal operations enter only between two empty slots
    if internal_valid then
      assert !arrive "internal operation beside a port operation";
      if internal.kind = HEAD then
        unlinked[internal.pointer] := false;
      end;
    end;

    -- results of the pop in work
    if internal_valid & internal.kind = POP then
      captured := false;
      undefine captured_more;
    elsif result_internal then
      captured := true;
      captured_more := result.more;
    end;

    -- work head
    if state = IDLE & internal_valid then
      work.valid := true;
      work.head := new_pointer;
      work.threshold := item.threshold;
    elsif state = IDLE & item_valid then
      work := item_head(0);
    elsif state = POP_WAIT & result_internal & !captured then
      work := word_head(result.word);
    elsif state = HEAD_ISSUE & internal_valid then
      work.valid := true;
      work.head := new_pointer;
      work.threshold := item.threshold;
    end;

    -- the raise of an update at its result follows the retiring item
    if retire & FAULT != NO_RAISE_SHIFT then
      if raise_valid then
        if raise = 0 then
          raise_valid := false;
          undefine raise;
          create := result.reached & (result.kind = ADD | result.kind = SET);
          if create then
            created.append := false;
            created.reached := false;
            created.counter := result.counter;
            created.highest := result.word.count;
            created.head_valid := result.word.head_valid;
            if result.word.head_valid then
              created.head := result.word.head;
              created.head_threshold := result.word.head_threshold;
            end;
          end;
        else
          raise := raise - 1;
        end;
      end;
      if stages[4].valid then
        if stages[4].raise_valid then
          if stages[4].raise = 0 then
            stages[4].raise_valid := false;
            undefine stages[4].raise;
          else
            stages[4].raise := stages[4].raise - 1;
          end;
        end;
      end;
    end;

    -- hold for the next cycle
    queue_after := item_used + (create ? 1 : 0) - (retire ? 1 : 0);
    queue_hold := queue_after >= ITEM_DEPTH - 3;
    if FAULT = QUEUE_MARGIN_ONE then
      queue_hold := queue_after >= ITEM_DEPTH - 1;
    end;
    hold_request := queue_hold |
                    (state = POP_ISSUE & !internal_valid) |
                    (state = HEAD_ISSUE & !internal_valid) |
                    (head_insert & (state = ALLOCATE_READ | state = ALLOCATE_CHECK | state = WRITE_NEW)) |
                    (state = IDLE & item_valid & (!item.append | start_head_insert) & !internal_valid) |
                    (state = IDLE & !item_valid & hint);
    if FAULT = NO_HEAD_HOLD then
      hold_request := queue_hold | (state = POP_ISSUE & !internal_valid);
    end;

    update_items(retire, final, create, created, raise_valid, raise, raise_value);

    if push_done then
      free_push(push_pointer);
      push_valid := false;
      undefine push_pointer;
    end;
    if result.valid then
      if result.pop then
        assert !push_valid "free list push overrun";
        push_valid := true;
        push_pointer := result.pointer;
      end;
    end;

    -- registers that the next state does not read
    state := next_state;
    if state = IDLE & !(item_used > 0) then
      undefine work;
    end;
    if !(state = ALLOCATE_READ | state = ALLOCATE_CHECK | state = WRITE_NEW) then
      head_insert := false;
    end;
    if head_insert | !(state = WALK_READ | state = WALK_CHECK | state = ALLOCATE_READ |
                       state = ALLOCATE_CHECK | state = WRITE_NEW | state = WRITE_PREDECESSOR) then
      undefine cursor;
    end;
    if !(state = WRITE_NEW | state = WRITE_PREDECESSOR | state = HEAD_ISSUE) then
      undefine new_pointer;
    end;
    if state != HEAD_WAITING then
      head_wait := 0;
    end;
    if state != POP_WAIT then
      captured := false;
      undefine captured_more;
    end;

    hold_seen := hold;
    hold := hold_request | fire_start >= fire_level();

    -- advance the loop
    if arrive | internal_valid then
      assert !intake "operations in consecutive cycles";
    end;
    stages[5] := stages[4];
    stages[4] := stages[3];
    stages[3] := stages[2];
    stages[2] := stages[1];
    if internal_valid then
      stages[1] := internal;
    else
      stages[1] := offer;
    end;
    undefine offer;
    offer.valid := false;
    arrived := arrive;
  end;
end;

rule "finish"
  issued = OPERATIONS & !offer.valid & item_used = 0 & fire_used = fire_floor & loop_empty() &
  state = IDLE & !push_valid
==>
begin
  for a : operation_t do
    assert appends[a].reference_fired = appends[a].bank_fired "fire lost";
  end;
  assert lists_match_reference() "lists or counts differ from the serial order";
  assert reserved = 0 "reservation left over";
  initialize(fire_floor);
end;

invariant "entry owners"
  owners_consistent();
