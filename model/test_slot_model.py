from slot_model import Arbiter, Spine, hot_bank, run, uniform

NOT_HELD = (False,) * 4


def no_urgency():
    return [[False] * 4 for _ in range(4)]


def test_second_round_serves_a_refused_bank():
    # banks 0 and 1 both pick port 0, which takes bank 0; port 1 holds work for bank 1
    eligible = [[True, False, False, False], [True, True, False, False], [False] * 4, [False] * 4]
    assert Arbiter("single").allocate(eligible, no_urgency(), NOT_HELD) == {0: 0}
    assert Arbiter("aged").allocate(eligible, no_urgency(), NOT_HELD) == {0: 0, 1: 1}


def test_second_round_leaves_pointers():
    arbiter = Arbiter("aged")
    eligible = [[True, False, False, False], [True, True, False, False], [False] * 4, [False] * 4]
    arbiter.allocate(eligible, no_urgency(), NOT_HELD)
    assert arbiter.bank_pointer == [1, 0, 0, 0]
    assert arbiter.port_pointer == [1, 0, 0, 0]


def test_held_bank_gets_nothing():
    eligible = [[True] * 4 for _ in range(4)]
    matches = Arbiter("aged").allocate(eligible, no_urgency(), (True, False, False, False))
    assert 0 not in matches
    assert matches == {1: 0, 2: 1}


def test_late_hold_lets_a_held_bank_take_a_port():
    # held bank 0 and open bank 1 both pick port 0, which takes bank 0 and so gets nothing
    eligible = [[True, False, False, False], [True, False, False, False], [False] * 4, [False] * 4]
    held = (True, False, False, False)
    assert Arbiter("aged").allocate(eligible, no_urgency(), held) == {1: 0}
    assert Arbiter("late_hold").allocate(eligible, no_urgency(), held) == {}


def test_late_hold_moves_pointers_past_a_dropped_match():
    eligible = [[True, False, False, False], [True, False, False, False], [False] * 4, [False] * 4]
    arbiter = Arbiter("late_hold")
    assert arbiter.allocate(eligible, no_urgency(), (True, False, False, False)) == {}
    # bank 0's dropped match moves port 0's pointer past it; bank 1 lost an eligible cycle
    assert arbiter.bank_pointer == [1, 0, 0, 0]
    assert arbiter.port_pointer == [1, 0, 0, 0]
    assert arbiter.losses[0] == [0, 1, 0, 0]
    assert arbiter.op_valid == [False] * 4
    # the rounds still read the hold of the cycle before, so bank 1 takes port 0
    assert arbiter.allocate(eligible, no_urgency(), NOT_HELD) == {1: 0}
    assert arbiter.bank_pointer == [1, 1, 0, 0]
    assert arbiter.port_pointer == [2, 0, 0, 0]
    assert arbiter.losses[0] == [0, 0, 0, 0]


def test_late_hold_costs_only_the_first_held_cycle():
    eligible = [[True, False, False, False], [True, False, False, False], [False] * 4, [False] * 4]
    held = (True, False, False, False)
    arbiter = Arbiter("late_hold")
    assert arbiter.allocate(eligible, no_urgency(), held) == {}
    assert arbiter.allocate(eligible, no_urgency(), held) == {1: 0}


def test_late_hold_lets_a_held_bank_take_a_port_in_the_second_round():
    # port 0 takes bank 1 first, then held bank 0 and open bank 2 meet at port 1
    eligible = [[True, True, False, False], [True, False, False, False], [True, True, False, False], [False] * 4]
    held = (True, False, False, False)
    aged = Arbiter("aged")
    aged.port_pointer = [1, 0, 0, 0]
    assert aged.allocate(eligible, no_urgency(), held) == {1: 0, 2: 1}
    late = Arbiter("late_hold")
    late.port_pointer = [1, 0, 0, 0]
    assert late.allocate(eligible, no_urgency(), held) == {1: 0}
    assert late.bank_pointer == [0, 1, 0, 0]
    assert late.port_pointer == [2, 0, 0, 0]


def test_late_hold_ages_a_head_whose_bank_serves_nobody():
    # banks 0 and 1 only want port 0, which takes them in turn: each head loses
    # in every eligible cycle without a grant, also when its bank is idle
    eligible = [[True, False, False, False], [True, False, False, False], [False] * 4, [False] * 4]
    arbiter = Arbiter("late_hold")
    arbiter.allocate(eligible, no_urgency(), NOT_HELD)
    assert arbiter.losses[0] == [0, 1, 0, 0]
    aged = Arbiter("aged")
    aged.allocate(eligible, no_urgency(), NOT_HELD)
    assert aged.losses[0] == [0, 0, 0, 0]


def test_port_order_with_sets_behind_increments():
    # port 0: increments to bank 1, then a response-bearing operation to bank 0 and one to bank 1
    requests = [[(1, False, 0), (1, False, 0), (0, True, 0), (1, True, 0), (2, True, 0)]]
    requests += [[(0, False, 0)] * 40, [(1, False, 0)] * 40, [(0, False, 0)] * 40]
    spine = run(Spine("aged", requests))
    port_zero = [(cycle, bank) for cycle, port, bank in spine.grants if port == 0]
    assert [bank for _, bank in port_zero][-3:] == [0, 1, 2]


def test_hot_bank_wait_stays_within_the_bound():
    for seed in range(4):
        assert run(Spine("aged", hot_bank(seed))).longest_wait <= 16


def test_urgent_class_alone_starves_a_head():
    assert max(run(Spine("two_round_blocking", hot_bank(seed))).longest_wait for seed in range(4)) > 16


def test_chosen_rule_beats_one_round_on_uniform_traffic():
    for seed in range(3):
        single = run(Spine("single", uniform(seed)))
        aged = run(Spine("aged", uniform(seed)))
        assert len(aged.accepts) == len(single.accepts) == 4000
        assert aged.accepts[-1] < single.accepts[-1]


def test_ordered_held_bank_takes_no_port():
    # the present hold keeps bank 0 out of the rounds, so bank 1 takes port 0
    eligible = [[True, False, False, False], [True, False, False, False], [False] * 4, [False] * 4]
    held = (True, False, False, False)
    assert Arbiter("ordered").allocate(eligible, no_urgency(), held) == {1: 0}


def test_ordered_grants_in_the_cycle_in_which_hold_falls():
    eligible = [[True, False, False, False], [False] * 4, [False] * 4, [False] * 4]
    arbiter = Arbiter("ordered")
    assert arbiter.allocate(eligible, no_urgency(), (True, False, False, False)) == {}
    assert arbiter.allocate(eligible, no_urgency(), NOT_HELD) == {0: 0}
    late = Arbiter("late_hold")
    assert late.allocate(eligible, no_urgency(), (True, False, False, False)) == {}
    assert late.allocate(eligible, no_urgency(), NOT_HELD) == {}


def test_ordered_port_takes_the_aged_bank_it_took_least_recently():
    # port 0 last took bank 3, then 0; aged heads of banks 0 and 3 meet there
    arbiter = Arbiter("ordered")
    arbiter.port_order[0] = [1, 2, 3, 0]
    arbiter.port_pointer[0] = 0
    arbiter.losses[0] = [7, 0, 0, 7]
    only_port_zero = [True, False, False, False]
    nothing = [False] * 4
    eligible = [only_port_zero, nothing, nothing, only_port_zero]
    assert arbiter.allocate(eligible, no_urgency(), NOT_HELD) == {3: 0}
    assert arbiter.port_order[0] == [1, 2, 0, 3]
    assert arbiter.port_pointer[0] == 0


def test_ordered_port_takes_other_heads_round_robin():
    arbiter = Arbiter("ordered")
    arbiter.port_order[0] = [1, 2, 3, 0]
    only_port_zero = [True, False, False, False]
    nothing = [False] * 4
    eligible = [only_port_zero, nothing, nothing, only_port_zero]
    assert arbiter.allocate(eligible, no_urgency(), NOT_HELD) == {0: 0}
    assert arbiter.port_pointer[0] == 1
    assert arbiter.port_order[0] == [1, 2, 3, 0]


def test_ordered_grants_to_other_banks_never_move_an_aged_bank_back():
    # port 0 takes banks 2 and 0 while the aged head of bank 3 waits for its bank
    arbiter = Arbiter("ordered")
    arbiter.port_order[0] = [1, 3, 2, 0]
    only_port_zero = [True, False, False, False]
    nothing = [False] * 4
    arbiter.allocate([nothing, nothing, only_port_zero, nothing], no_urgency(), NOT_HELD)
    arbiter.allocate([only_port_zero, nothing, nothing, nothing], no_urgency(), NOT_HELD)
    assert arbiter.port_order[0] == [1, 3, 2, 0]
    arbiter.losses[0] = [7, 7, 7, 7]
    arbiter.op_valid = [False] * 4
    assert arbiter.allocate([only_port_zero, nothing, only_port_zero, only_port_zero], no_urgency(),
                            NOT_HELD) == {3: 0}


def test_ordered_hot_bank_wait_stays_within_the_proved_bound():
    for seed in range(4):
        assert run(Spine("ordered", hot_bank(seed))).longest_wait <= 22
