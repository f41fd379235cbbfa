const
  PORTS : 2;
  BANKS : 2;
  REQUESTS : 3;
  TOTAL_REQUESTS : 4;
  QUEUE_DEPTH : 2;
  ENTRIES : 2;
  COUNT_MAX : 1;
  THRESHOLD_MAX : 1;
  FIRE_QUEUE_DEPTH : 2;
  ITEM_DEPTH : 6;
  LINK_CREDITS : 1;
  ENGINE_DEPTH : 2;
  RESETS : 1;
  LINK_DELAY : 4;

  -- planted faults, none while FAULT is 0
  SLOT_ONE_CYCLE : 1;
  FAULT : 0;

type
  port_t : 0..PORTS-1;
  bank_t : 0..BANKS-1;
  tag_t : 0..REQUESTS-1;
  request_count_t : 0..REQUESTS;
  identity_t : 0..PORTS*REQUESTS-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  order_index_t : 0..BANKS*QUEUE_DEPTH;
  order_count_t : 0..BANKS*QUEUE_DEPTH+1;
  entry_index_t : 0..ENTRIES-1;
  entry_count_t : 0..ENTRIES;
  count_t : 0..COUNT_MAX;
  threshold_t : 1..THRESHOLD_MAX;
  fire_index_t : 0..FIRE_QUEUE_DEPTH-1;
  fire_count_t : 0..FIRE_QUEUE_DEPTH;
  item_index_t : 0..ITEM_DEPTH-1;
  item_count_t : 0..ITEM_DEPTH;
  link_count_t : 0..LINK_CREDITS;
  engine_count_t : 0..ENGINE_DEPTH;
  stage_t : 1..4;
  kind_t : enum { INCREMENT, FETCH_ADD, APPEND };
  item_kind_t : enum { POP_PASS, QUEUED_FIRE, HEAD_INSERT, BEHIND_INSERT };
  manager_t : enum { MANAGER_IDLE, MANAGER_ISSUE, MANAGER_POP_WAIT, MANAGER_HEAD_WAIT, MANAGER_WALK };
  trigger_t : enum { UNUSED, LISTED, FIRED, DELIVERED, LOST };

  request_record : record
    kind : kind_t;
    bank : bank_t;
    threshold : threshold_t;
    tag : tag_t;
  end;

  slot_record : record
    valid : boolean;
    port : port_t;
    request : request_record;
  end;

  -- an operation in the bank, from a port or from the list manager
  operation_record : record
    valid : boolean;
    internal : boolean;
    pop : boolean;
    port : port_t;
    request : request_record;
  end;

  queue_record : record
    used : queue_count_t;
    slots : array [queue_index_t] of request_record;
  end;

  list_record : record
    threshold : threshold_t;
    identity : identity_t;
  end;

  item_record : record
    kind : item_kind_t;
    fires : array [entry_index_t] of identity_t;
    fire_count : entry_count_t;
  end;

  response_record : record
    valid : boolean;
    port : port_t;
    tag : tag_t;
  end;

  bank_record : record
    stages : array [stage_t] of operation_record;
    response : response_record;
    count : count_t;
    list : array [entry_index_t] of list_record;
    length : entry_count_t;
    items : array [item_index_t] of item_record;
    item_used : item_count_t;
    manager : manager_t;
    fires : array [fire_index_t] of identity_t;
    fire_used : fire_count_t;
    credits : link_count_t;
    hold : boolean;
    hold_seen : boolean;
  end;

  buffer_record : record
    slots : array [0..LINK_CREDITS-1] of identity_t;
    used : link_count_t;
  end;

  handler_record : record
    present : boolean;
    request : request_record;
    issued : request_count_t;
    expected : array [tag_t] of tag_t;
    outstanding : request_count_t;
  end;

var
  handlers : array [port_t] of handler_record;
  ready : array [port_t] of boolean;
  port_register : array [port_t] of slot_record;
  queues : array [port_t] of array [bank_t] of queue_record;
  order : array [port_t] of array [order_index_t] of bank_t;
  order_used : array [port_t] of order_count_t;
  crossbar : array [bank_t] of slot_record;
  round_robin : array [bank_t] of port_t;
  banks : array [bank_t] of bank_record;
  buffers : array [bank_t] of buffer_record;
  credit_return : array [bank_t] of boolean;
  fire_round_robin : bank_t;
  port_credits : engine_count_t;
  link_up : boolean;
  link_wait : 0..LINK_DELAY;
  in_reset : boolean;
  reset_cycles : 0..1;
  sweeping : boolean;
  resets_left : 0..RESETS;

  engine_used : engine_count_t;
  engine_link : boolean;
  engine_owed : engine_count_t;

  triggers : array [identity_t] of trigger_t;
  allotment : array [port_t] of request_count_t;

function identity(p : port_t; tag : tag_t) : identity_t;
begin
  return p * REQUESTS + tag;
end;

function responds(kind : kind_t) : boolean;
begin
  return kind != INCREMENT;
end;

-- handler side checks

procedure deliver_response(p : port_t; tag : tag_t);
begin
  assert handlers[p].outstanding > 0 "response that no request is waiting for";
  assert handlers[p].expected[0] = tag "response out of port order";
  for i : tag_t do
    if i + 1 < handlers[p].outstanding then
      handlers[p].expected[i] := handlers[p].expected[i + 1];
    end;
  end;
  undefine handlers[p].expected[handlers[p].outstanding - 1];
  handlers[p].outstanding := handlers[p].outstanding - 1;
end;

procedure deliver_fire(id : identity_t);
begin
  assert engine_used < ENGINE_DEPTH "command engine buffer overflow";
  assert triggers[id] = FIRED "fire word delivered twice or never fired";
  triggers[id] := DELIVERED;
  engine_used := engine_used + 1;
end;

-- bank

procedure push_fire(b : bank_t; id : identity_t);
begin
  assert banks[b].fire_used < FIRE_QUEUE_DEPTH "fire queue overflow";
  banks[b].fires[banks[b].fire_used] := id;
  banks[b].fire_used := banks[b].fire_used + 1;
end;

procedure add_item(b : bank_t; kind : item_kind_t);
begin
  assert banks[b].item_used < ITEM_DEPTH "list manager queue overflow";
  banks[b].items[banks[b].item_used].kind := kind;
  banks[b].items[banks[b].item_used].fire_count := 0;
  banks[b].item_used := banks[b].item_used + 1;
end;

procedure add_fire(b : bank_t; id : identity_t);
var
  i : item_index_t;
begin
  i := banks[b].item_used - 1;
  banks[b].items[i].fires[banks[b].items[i].fire_count] := id;
  banks[b].items[i].fire_count := banks[b].items[i].fire_count + 1;
end;

procedure retire_item(b : bank_t);
begin
  for i : item_index_t do
    if i + 1 < banks[b].item_used then
      banks[b].items[i] := banks[b].items[i + 1];
    end;
  end;
  undefine banks[b].items[banks[b].item_used - 1];
  banks[b].item_used := banks[b].item_used - 1;
  banks[b].manager := MANAGER_IDLE;
end;

-- the bank's one counter is held while any item is queued, so its first
-- fire goes to the fire queue only when no item is queued
procedure bank_compare(b : bank_t; var loop_fire : boolean);
var
  slot : operation_record;
  id : identity_t;
  position : entry_count_t;
  held : boolean;
  direct : boolean;
  passed : boolean;
begin
  slot := banks[b].stages[4];
  id := identity(slot.port, slot.request.tag);
  held := banks[b].item_used > 0;
  direct := !held;
  passed := false;

  switch slot.request.kind
  case INCREMENT, FETCH_ADD:
    if banks[b].count < COUNT_MAX then
      banks[b].count := banks[b].count + 1;
    end;
    while banks[b].length > 0 & banks[b].list[0].threshold <= banks[b].count do
      assert triggers[banks[b].list[0].identity] = LISTED "trigger fired twice";
      triggers[banks[b].list[0].identity] := FIRED;
      if direct then
        push_fire(b, banks[b].list[0].identity);
        loop_fire := true;
        direct := false;
      else
        if !passed then
          add_item(b, POP_PASS);
          passed := true;
        end;
        add_fire(b, banks[b].list[0].identity);
      end;
      for i : entry_index_t do
        if i + 1 < banks[b].length then
          banks[b].list[i] := banks[b].list[i + 1];
        end;
      end;
      undefine banks[b].list[banks[b].length - 1];
      banks[b].length := banks[b].length - 1;
    end;

  case APPEND:
    if banks[b].length < ENTRIES then
      if banks[b].count >= slot.request.threshold then
        assert triggers[id] = UNUSED "trigger fired twice";
        triggers[id] := FIRED;
        if held then
          add_item(b, QUEUED_FIRE);
          add_fire(b, id);
        else
          push_fire(b, id);
          loop_fire := true;
        end;
      else
        triggers[id] := LISTED;
        position := 0;
        while position < banks[b].length & banks[b].list[position].threshold <= slot.request.threshold do
          position := position + 1;
        end;
        for i := ENTRIES - 1 to 1 by -1 do
          if i > position & i <= banks[b].length then
            banks[b].list[i] := banks[b].list[i - 1];
          end;
        end;
        banks[b].list[position].threshold := slot.request.threshold;
        banks[b].list[position].identity := id;
        banks[b].length := banks[b].length + 1;
        if position = 0 then
          add_item(b, HEAD_INSERT);
        else
          add_item(b, BEHIND_INSERT);
        end;
      end;
    end;
  end;

  if responds(slot.request.kind) then
    banks[b].response.valid := true;
    banks[b].response.port := slot.port;
    banks[b].response.tag := slot.request.tag;
  end;
end;

-- operations that may still fire, from cycle 1 to 3 and the one arriving
function uncompared(b : bank_t; arriving : slot_record) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for s := 1 to 3 do
    if banks[b].stages[s].valid then
      if !banks[b].stages[s].internal | banks[b].stages[s].pop then
        n := n + 1;
      end;
    end;
  end;
  if arriving.valid then
    n := n + 1;
  end;
  return n;
end;

function port_in_flight(b : bank_t) : boolean;
begin
  for s : stage_t do
    if banks[b].stages[s].valid then
      if !banks[b].stages[s].internal then
        return true;
      end;
    end;
  end;
  return false;
end;

function internal_in_flight(b : bank_t) : boolean;
begin
  for s : stage_t do
    if banks[b].stages[s].valid then
      if banks[b].stages[s].internal then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The list manager works on item 0 in any cycle. A pop or a head operation
-- takes a cycle whose neighbours hold no operation, and a queued fire waits
-- for a cycle without a fire of the loop.
procedure bank_list_manager(b : bank_t; arriving : slot_record; loop_fire : boolean; var sent : operation_record);
var
  slot_free : boolean;
  fire_free : boolean;
begin
  slot_free := banks[b].hold & banks[b].hold_seen & !banks[b].stages[1].valid;
  if FAULT = SLOT_ONE_CYCLE then
    slot_free := banks[b].hold & !banks[b].stages[1].valid;
  end;
  fire_free := banks[b].fire_used < FIRE_QUEUE_DEPTH & !loop_fire;

  switch banks[b].manager
  case MANAGER_IDLE:
    if banks[b].item_used > 0 then
      switch banks[b].items[0].kind
      case POP_PASS, HEAD_INSERT:
        banks[b].manager := MANAGER_ISSUE;
      case QUEUED_FIRE:
        if fire_free then
          push_fire(b, banks[b].items[0].fires[0]);
          retire_item(b);
        end;
      case BEHIND_INSERT:
        banks[b].manager := MANAGER_WALK;
      end;
    end;

  case MANAGER_ISSUE:
    if slot_free & (banks[b].items[0].kind != POP_PASS | banks[b].fire_used < FIRE_QUEUE_DEPTH) then
      sent.valid := true;
      sent.internal := true;
      sent.pop := banks[b].items[0].kind = POP_PASS;
      if sent.pop then
        banks[b].manager := MANAGER_POP_WAIT;
      elsif port_in_flight(b) then
        banks[b].manager := MANAGER_HEAD_WAIT;
      else
        retire_item(b);
      end;
    end;

  case MANAGER_POP_WAIT:
    if banks[b].items[0].fire_count = 0 then
      retire_item(b);
    elsif !internal_in_flight(b) then
      banks[b].manager := MANAGER_ISSUE;
    end;

  case MANAGER_HEAD_WAIT:
    if !internal_in_flight(b) then
      retire_item(b);
    end;

  case MANAGER_WALK:
    retire_item(b);
  end;
end;

procedure bank_cycle(b : bank_t; arriving : slot_record);
var
  loop_fire : boolean;
  sent : operation_record;
  hold_request : boolean;
  i : item_index_t;
begin
  if arriving.valid then
    assert !banks[b].hold_seen "operation granted after hold was high";
    assert !banks[b].stages[1].valid "operations in consecutive cycles";
  end;

  loop_fire := false;
  if banks[b].stages[4].valid then
    if !banks[b].stages[4].internal then
      bank_compare(b, loop_fire);
    elsif banks[b].stages[4].pop then
      -- the pop of item 0 fires its oldest remaining entry
      i := 0;
      push_fire(b, banks[b].items[i].fires[0]);
      loop_fire := true;
      for k : entry_index_t do
        if k + 1 < banks[b].items[i].fire_count then
          banks[b].items[i].fires[k] := banks[b].items[i].fires[k + 1];
        end;
      end;
      undefine banks[b].items[i].fires[banks[b].items[i].fire_count - 1];
      banks[b].items[i].fire_count := banks[b].items[i].fire_count - 1;
    end;
  end;

  undefine sent;
  sent.valid := false;
  bank_list_manager(b, arriving, loop_fire, sent);
  if sent.valid then
    assert !arriving.valid "internal operation beside a port operation";
  end;

  -- hold for the next cycle
  hold_request := banks[b].item_used >= ITEM_DEPTH - 3 |
                  (banks[b].manager = MANAGER_ISSUE & !sent.valid) |
                  (banks[b].manager = MANAGER_IDLE & banks[b].item_used > 0 & !sent.valid &
                   (banks[b].items[0].kind = POP_PASS | banks[b].items[0].kind = HEAD_INSERT));
  banks[b].hold_seen := banks[b].hold;
  banks[b].hold := hold_request | banks[b].fire_used + uncompared(b, arriving) + 1 > FIRE_QUEUE_DEPTH;

  banks[b].stages[4] := banks[b].stages[3];
  banks[b].stages[3] := banks[b].stages[2];
  banks[b].stages[2] := banks[b].stages[1];
  undefine banks[b].stages[1];
  banks[b].stages[1].valid := false;
  if sent.valid then
    banks[b].stages[1] := sent;
  elsif arriving.valid then
    banks[b].stages[1].valid := true;
    banks[b].stages[1].internal := false;
    banks[b].stages[1].port := arriving.port;
    banks[b].stages[1].request := arriving.request;
  end;
end;

-- spine

function eligible(p : port_t; b : bank_t) : boolean;
begin
  if queues[p][b].used = 0 then
    return false;
  end;
  if !responds(queues[p][b].slots[0].kind) then
    return true;
  end;
  return order_used[p] > 0 & order[p][0] = b;
end;

procedure pop_order(p : port_t);
begin
  for i : order_index_t do
    if i + 1 < order_used[p] then
      order[p][i] := order[p][i + 1];
    end;
  end;
  undefine order[p][order_used[p] - 1];
  order_used[p] := order_used[p] - 1;
end;

procedure grant(p : port_t; b : bank_t);
begin
  crossbar[b].valid := true;
  crossbar[b].port := p;
  crossbar[b].request := queues[p][b].slots[0];
  if responds(queues[p][b].slots[0].kind) then
    pop_order(p);
  end;
  for i : queue_index_t do
    if i + 1 < queues[p][b].used then
      queues[p][b].slots[i] := queues[p][b].slots[i + 1];
    end;
  end;
  undefine queues[p][b].slots[queues[p][b].used - 1];
  queues[p][b].used := queues[p][b].used - 1;
  round_robin[b] := p;
end;

procedure clear_core();
begin
  for p : port_t do
    ready[p] := false;
    undefine port_register[p];
    port_register[p].valid := false;
    for b : bank_t do
      undefine queues[p][b];
      queues[p][b].used := 0;
    end;
    undefine order[p];
    order_used[p] := 0;
    undefine handlers[p].expected;
    handlers[p].outstanding := 0;
  end;
  for b : bank_t do
    undefine crossbar[b];
    crossbar[b].valid := false;
    round_robin[b] := 0;
    undefine banks[b];
    for s : stage_t do
      banks[b].stages[s].valid := false;
    end;
    banks[b].response.valid := false;
    banks[b].count := 0;
    banks[b].length := 0;
    banks[b].item_used := 0;
    banks[b].manager := MANAGER_IDLE;
    banks[b].fire_used := 0;
    banks[b].credits := LINK_CREDITS;
    banks[b].hold := false;
    banks[b].hold_seen := false;
    undefine buffers[b];
    buffers[b].used := 0;
    credit_return[b] := false;
  end;
  fire_round_robin := 0;
  port_credits := 0;
  link_up := false;
  link_wait := 0;
  for id : identity_t do
    if triggers[id] = LISTED | triggers[id] = FIRED then
      triggers[id] := LOST;
    end;
  end;
end;

procedure initialize();
begin
  for p : port_t do
    undefine handlers[p];
    handlers[p].present := false;
    handlers[p].issued := 0;
  end;
  for id : identity_t do
    triggers[id] := UNUSED;
  end;
  clear_core();
  in_reset := false;
  undefine reset_cycles;
  sweeping := true;
  resets_left := RESETS;
  engine_used := 0;
  engine_link := false;
  engine_owed := 0;
end;

-- requests split between the ports
ruleset first : 2..REQUESTS do
  startstate "power-on reset released"
  begin
    allotment[0] := first;
    allotment[1] := TOTAL_REQUESTS - first;
    initialize();
  end;
end;

ruleset p : port_t; kind : kind_t; threshold : threshold_t; target : bank_t do
  rule "handler presents a request"
    (kind != APPEND -> threshold = 1) & !handlers[p].present & handlers[p].issued < allotment[p]
  ==>
  begin
    handlers[p].present := true;
    handlers[p].request.kind := kind;
    handlers[p].request.bank := target;
    handlers[p].request.tag := handlers[p].issued;
    if kind = APPEND then
      handlers[p].request.threshold := threshold;
    end;
    handlers[p].issued := handlers[p].issued + 1;
  end;
end;

-- one clock cycle, with whether the command engine drains a word

ruleset drain : boolean do
  rule "cycle"
    (drain -> engine_used > 0) &
    !(!in_reset & !link_up & link_wait = LINK_DELAY)
  ==>
  var
    target : bank_t;
    engine_drained : boolean;
    pulse : boolean;
    sent : boolean;
    granted : array [port_t] of boolean;
    answered : array [port_t] of boolean;
    hold_now : array [bank_t] of boolean;
    arriving : slot_record;
    b : bank_t;
    room : boolean;
  begin
    -- command engine
    engine_drained := drain;
    if drain then
      engine_used := engine_used - 1;
    end;
    pulse := engine_link & engine_owed > 0;
    if pulse then
      engine_owed := engine_owed - 1;
    end;
    if engine_drained & engine_link then
      engine_owed := engine_owed + 1;
    end;

    if !in_reset then
      -- fire port
      sent := false;
      if port_credits > 0 & link_up then
        for k := 0 to BANKS - 1 do
          b := (fire_round_robin + 1 + k) % BANKS;
          if !sent & buffers[b].used > 0 then
            deliver_fire(buffers[b].slots[0]);
            for i := 0 to LINK_CREDITS - 1 do
              if i + 1 < buffers[b].used then
                buffers[b].slots[i] := buffers[b].slots[i + 1];
              end;
            end;
            undefine buffers[b].slots[buffers[b].used - 1];
            buffers[b].used := buffers[b].used - 1;
            fire_round_robin := b;
            sent := true;
          end;
        end;
      end;
      if sent then
        port_credits := port_credits - 1;
      end;
      if pulse & link_up then
        assert port_credits < ENGINE_DEPTH "fire port credit overflow";
        port_credits := port_credits + 1;
      end;

      -- fire links from the banks
      for b : bank_t do
        if banks[b].fire_used > 0 & banks[b].credits > 0 then
          assert buffers[b].used < LINK_CREDITS "spine fire buffer overflow";
          buffers[b].slots[buffers[b].used] := banks[b].fires[0];
          buffers[b].used := buffers[b].used + 1;
          for i : fire_index_t do
            if i + 1 < banks[b].fire_used then
              banks[b].fires[i] := banks[b].fires[i + 1];
            end;
          end;
          undefine banks[b].fires[banks[b].fire_used - 1];
          banks[b].fire_used := banks[b].fire_used - 1;
          banks[b].credits := banks[b].credits - 1;
        end;
        if credit_return[b] then
          assert banks[b].credits < LINK_CREDITS "fire link credit overflow";
          banks[b].credits := banks[b].credits + 1;
        end;
        credit_return[b] := false;
      end;
      if sent then
        credit_return[fire_round_robin] := true;
      end;

      -- response return
      for p : port_t do
        answered[p] := false;
      end;
      for b : bank_t do
        if banks[b].response.valid then
          assert !answered[banks[b].response.port] "two responses to one port in a cycle";
          answered[banks[b].response.port] := true;
          deliver_response(banks[b].response.port, banks[b].response.tag);
        end;
        undefine banks[b].response;
        banks[b].response.valid := false;
      end;

      -- banks see the crossbar register
      for b : bank_t do
        hold_now[b] := banks[b].hold;
        arriving := crossbar[b];
        undefine crossbar[b];
        crossbar[b].valid := false;
        bank_cycle(b, arriving);
      end;

      -- slot arbiter, one grant a port a cycle
      for p : port_t do
        granted[p] := false;
      end;
      if !sweeping then
        for b : bank_t do
          if !hold_now[b] & !banks[b].stages[1].valid then
            for k := 1 to PORTS do
              if !crossbar[b].valid then
                if !granted[(round_robin[b] + k) % PORTS] & eligible((round_robin[b] + k) % PORTS, b) then
                  granted[(round_robin[b] + k) % PORTS] := true;
                  grant((round_robin[b] + k) % PORTS, b);
                end;
              end;
            end;
          end;
        end;
      end;

      -- port register to the bank queues
      for p : port_t do
        if port_register[p].valid then
          target := port_register[p].request.bank;
          assert queues[p][target].used < QUEUE_DEPTH "port queue overflow";
          queues[p][target].slots[queues[p][target].used] := port_register[p].request;
          queues[p][target].used := queues[p][target].used + 1;
          if responds(port_register[p].request.kind) then
            assert order_used[p] <= BANKS * QUEUE_DEPTH "order queue overflow";
            order[p][order_used[p]] := target;
            order_used[p] := order_used[p] + 1;
          end;
        end;
        undefine port_register[p];
        port_register[p].valid := false;

        -- request port
        if handlers[p].present & ready[p] then
          port_register[p].valid := true;
          port_register[p].port := p;
          port_register[p].request := handlers[p].request;
          if responds(handlers[p].request.kind) then
            handlers[p].expected[handlers[p].outstanding] := handlers[p].request.tag;
            handlers[p].outstanding := handlers[p].outstanding + 1;
          end;
          handlers[p].present := false;
          undefine handlers[p].request;
        end;

        -- ready leaves room for the port register and one more request
        room := true;
        for b : bank_t do
          if port_register[p].valid & port_register[p].request.bank = b then
            room := room & queues[p][b].used + 2 <= QUEUE_DEPTH;
          else
            room := room & queues[p][b].used + 1 <= QUEUE_DEPTH;
          end;
        end;
        ready[p] := room & !sweeping;
      end;

      if !link_up & link_wait < LINK_DELAY then
        link_wait := link_wait + 1;
      end;
    end;

    if in_reset then
      reset_cycles := 1;
    end;

    -- command engine samples link_up
    if link_up & !engine_link then
      engine_owed := ENGINE_DEPTH - engine_used;
    end;
    if !link_up then
      engine_owed := 0;
    end;
    engine_link := link_up;
  end;
end;

rule "core reset asserted"
  resets_left > 0 & !in_reset
==>
begin
  clear_core();
  in_reset := true;
  reset_cycles := 0;
  sweeping := false;
  resets_left := resets_left - 1;
end;

-- the command engine must see link_up low before the release
rule "core reset released"
  in_reset & reset_cycles = 1
==>
begin
  in_reset := false;
  undefine reset_cycles;
  sweeping := true;
  link_wait := 0;
end;

rule "sweep done"
  !in_reset & sweeping
==>
begin
  sweeping := false;
end;

rule "link up"
  !in_reset & !link_up
==>
begin
  link_up := true;
  link_wait := 0;
end;

function quiet() : boolean;
begin
  if in_reset | sweeping | !link_up | !engine_link | engine_used > 0 | engine_owed > 0 then
    return false;
  end;
  for p : port_t do
    if handlers[p].issued < allotment[p] | handlers[p].present | port_register[p].valid then
      return false;
    end;
    for b : bank_t do
      if queues[p][b].used > 0 then
        return false;
      end;
    end;
  end;
  for b : bank_t do
    if crossbar[b].valid | banks[b].response.valid | banks[b].item_used > 0 | banks[b].fire_used > 0 | buffers[b].used > 0 | credit_return[b] then
      return false;
    end;
    for s : stage_t do
      if banks[b].stages[s].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "finish"
  quiet()
==>
begin
  for p : port_t do
    assert handlers[p].outstanding = 0 "response lost";
  end;
  for id : identity_t do
    assert triggers[id] != FIRED "fire word lost";
  end;
  assert port_credits = ENGINE_DEPTH "fire port credits not restored";
  for b : bank_t do
    assert banks[b].credits = LINK_CREDITS "fire link credits not restored";
  end;
  initialize();
end;

invariant "fire port credits match the command engine"
  (link_up & engine_link) -> port_credits + engine_owed + engine_used = ENGINE_DEPTH;

invariant "fire link credits conserved"
  forall b : bank_t do
    banks[b].credits + buffers[b].used + (credit_return[b] ? 1 : 0) = LINK_CREDITS
  end;
