import pytest

from tce_model import (
    APPEND,
    COUNT_MAX,
    ENTRIES_PER_BANK,
    Engine,
    FETCH_ADD,
    Fire,
    INCREMENT,
    ModelError,
    PORT_FIRE_CREDITS,
    Request,
    SET,
    SPINE_ID,
    STATUS_BAD_ADDRESS,
    STATUS_CORE_NOT_READY,
    STATUS_DONE,
    decode_request,
    entry_location,
    fire_word,
    request_word,
    ring_request,
    ring_result,
)


def bank_register(engine, bank, address):
    status, value = engine.ring_access(bank + 1, address)
    assert status == STATUS_DONE
    return value


def new_fires(engine, start):
    return [(fire.action, fire.error) for fire in engine.fires[start:]]


def prepare(engine, counter, count, thresholds):
    engine.request(0, SET, counter, count)
    for action, threshold in enumerate(thresholds, start=1):
        response = engine.request(0, APPEND, counter, threshold, action)
        assert response.error == 0
    assert len(engine.list_of(counter)) == len(thresholds)
    return len(engine.fires)


# formats

def test_request_word_round_trip():
    request = Request(port=2, opcode=APPEND, counter=0x5A3, operand=0x12_3456_789A, action=0xABC, tag=0x55)
    assert decode_request(2, request_word(request)) == request
    assert request_word(request) >> 70 == APPEND


def test_fire_word_and_ports():
    engine = Engine()
    for counter in range(4):
        engine.request(0, APPEND, counter, 0, 0x100 + counter)
    assert [fire.port for fire in engine.fires] == [0, 1, 0, 1]
    assert fire_word(Fire(1, 0xABC, 0x7FF, 1)) == 0xABCFFF


def test_trigger_entry_location():
    assert entry_location(3, 0x3FF) == (3, 5, 0xFF)
    assert entry_location(0, 6) == (0, 4, 1)


# operations

def test_posted_increment_and_port_order():
    engine = Engine()
    assert engine.request(1, INCREMENT, 12, 5) is None
    first = engine.request(1, FETCH_ADD, 12, 1, tag=1)
    second = engine.request(1, SET, 12, 40, tag=2)
    third = engine.request(1, APPEND, 12, 50, 3, tag=3)
    assert [(r.tag, r.count, r.error) for r in engine.responses[1]] == [(1, 5, 0), (2, 6, 0), (3, 40, 0)]
    assert first is engine.responses[1][0] and second.count == 6 and third.count == 40
    assert engine.responses[0] == []


def test_r1_back_to_back_increments_each_fire():
    engine = Engine()
    start = prepare(engine, 7, 99, [100, 101, 102])
    for step in range(3):
        engine.request(0, INCREMENT, 7, 1)
        assert new_fires(engine, start) == [(action, 0) for action in range(1, step + 2)]
    assert engine.list_of(7) == []
    assert bank_register(engine, 3, 0x18) == ENTRIES_PER_BANK


def test_r2_set_after_increment_keeps_reached_fires():
    engine = Engine()
    start = prepare(engine, 20, 90, [100, 105, 300])
    engine.request(0, INCREMENT, 20, 20)
    response = engine.request(1, SET, 20, 50)
    assert response.count == 110
    assert new_fires(engine, start) == [(1, 0), (2, 0)]
    assert [threshold for _, threshold, _ in engine.list_of(20)] == [300]
    engine.request(0, INCREMENT, 20, 250)
    assert new_fires(engine, start) == [(1, 0), (2, 0), (3, 0)]


def test_r2_queued_append_then_set():
    engine = Engine()
    start = prepare(engine, 21, 90, [])
    assert engine.request(0, APPEND, 21, 100, 9).error == 0
    engine.request(0, INCREMENT, 21, 20)
    assert engine.request(0, SET, 21, 0).count == 110
    assert new_fires(engine, start) == [(9, 0)]
    assert engine.list_of(21) == []


def test_r8_equal_thresholds_fire_in_append_order():
    engine = Engine()
    start = prepare(engine, 30, 98, [100, 100])
    engine.request(0, INCREMENT, 30, 2)
    engine.request(1, APPEND, 30, 100, 3)
    assert new_fires(engine, start) == [(1, 0), (2, 0), (3, 0)]


def test_equal_thresholds_insert_after_existing():
    engine = Engine()
    start = prepare(engine, 31, 0, [100, 50, 100, 50])
    assert [action for _, _, action in engine.list_of(31)] == [2, 4, 1, 3]
    engine.request(0, SET, 31, 100)
    assert new_fires(engine, start) == [(2, 0), (4, 0), (1, 0), (3, 0)]


def test_review_case_queued_append_behind_holder():
    engine = Engine()
    start = prepare(engine, 40, 50, [])
    engine.request(2, APPEND, 40, 100, 0xA)
    engine.request(2, APPEND, 40, 10, 0xB)
    engine.request(2, SET, 40, 0)
    assert new_fires(engine, start) == [(0xB, 0)]
    assert engine.count(40) == 0
    assert [action for _, _, action in engine.list_of(40)] == [0xA]


def test_set_never_revives_popped_entries():
    engine = Engine()
    start = prepare(engine, 50, 0, [10, 20])
    engine.request(0, SET, 50, 15)
    engine.request(0, SET, 50, 0)
    engine.request(0, SET, 50, 25)
    assert new_fires(engine, start) == [(1, 0), (2, 0)]


def test_saturation():
    engine = Engine()
    start = prepare(engine, 60, COUNT_MAX - 2, [COUNT_MAX])
    response = engine.request(0, FETCH_ADD, 60, 10)
    assert response.count == COUNT_MAX - 2
    assert engine.count(60) == COUNT_MAX
    assert new_fires(engine, start) == [(1, 0)]
    engine.request(0, INCREMENT, 60, COUNT_MAX)
    assert engine.count(60) == COUNT_MAX
    engine.request(0, APPEND, 60, COUNT_MAX, 2)
    assert new_fires(engine, start) == [(1, 0), (2, 0)]


def test_append_reached_fires_at_once_without_entry():
    engine = Engine()
    start = prepare(engine, 61, 70, [])
    assert engine.request(0, APPEND, 61, 70, 5).error == 0
    assert new_fires(engine, start) == [(5, 0)]
    assert bank_register(engine, 1, 0x18) == ENTRIES_PER_BANK


# free list

def fill_bank(engine, bank, leave=0):
    for entry in range(ENTRIES_PER_BANK - leave):
        counter = bank + 4 * (entry % 512)
        assert engine.request(0, APPEND, counter, 1000 + entry, entry & 0xFFF).error == 0


def test_no_free_entry():
    engine = Engine()
    fill_bank(engine, 0)
    assert bank_register(engine, 0, 0x18) == 0
    start = len(engine.fires)
    response = engine.request(1, APPEND, 8, 5000, 1)
    assert response.error == 1
    assert engine.fires[start:] == []
    assert bank_register(engine, 0, 0x16) == 1
    assert engine.request(1, APPEND, 8, 0, 2).error == 0
    assert new_fires(engine, start) == [(2, 0)]
    assert engine.request(1, APPEND, 9, 5000, 3).error == 0


def test_last_free_entry_goes_to_one_append():
    engine = Engine()
    fill_bank(engine, 2, leave=1)
    first = engine.request(0, APPEND, 2, 7000, 1)
    second = engine.request(1, APPEND, 6, 7000, 2)
    assert (first.error, second.error) == (0, 1)


def test_fired_entries_return_to_free_list():
    engine = Engine()
    fill_bank(engine, 1)
    engine.request(0, SET, 1, 1000)
    assert bank_register(engine, 1, 0x18) == 1
    assert engine.request(0, APPEND, 5, 9000, 1).error == 0
    assert bank_register(engine, 1, 0x17) == 1


# errors

def test_single_bit_counter_error_corrected():
    engine = Engine()
    engine.request(0, SET, 70, 33)
    engine.flip_counter_bits(70, 1 << 100)
    response = engine.request(0, FETCH_ADD, 70, 1)
    assert (response.count, response.error) == (33, 0)
    engine.request(0, FETCH_ADD, 70, 1)
    assert bank_register(engine, 2, 0x11) == 1


def test_double_bit_poison():
    engine = Engine()
    start = prepare(engine, 9, 5, [100])
    engine.flip_counter_bits(9, 0b11 << 20)
    response = engine.request(0, FETCH_ADD, 9, 1)
    assert response.error == 1 and response.count is None
    engine.request(0, INCREMENT, 9, 1000)
    assert engine.request(1, FETCH_ADD, 9, 0).error == 1
    assert engine.request(1, APPEND, 9, 1, 2).error == 1
    assert engine.fires[start:] == []
    assert engine.request(2, SET, 9, 500).error == 1
    after = engine.request(2, FETCH_ADD, 9, 0)
    assert (after.count, after.error) == (500, 0)
    engine.request(0, INCREMENT, 9, 1000)
    assert engine.fires[start:] == []
    assert engine.list_of(9) == []
    assert bank_register(engine, 1, 0x12) == 5
    assert bank_register(engine, 1, 0x16) == 1
    assert bank_register(engine, 1, 0x18) == ENTRIES_PER_BANK - 1
    engine.reset_core()
    assert bank_register(engine, 1, 0x18) == ENTRIES_PER_BANK
    assert bank_register(engine, 1, 0x12) == 0


def test_more_than_two_flips_is_outside_the_model():
    engine = Engine()
    engine.flip_counter_bits(3, 0b111)
    with pytest.raises(ModelError):
        engine.request(0, INCREMENT, 3, 1)


def test_trigger_parity_on_pop():
    engine = Engine()
    start = prepare(engine, 80, 0, [10, 20])
    head = engine.list_of(80)[0][0]
    engine.flip_entry_bits(0, head, 1 << 5)
    engine.request(0, INCREMENT, 80, 15)
    assert new_fires(engine, start) == [(1, 1)]
    assert engine.list_of(80) == []
    engine.request(0, INCREMENT, 80, 30)
    assert new_fires(engine, start) == [(1, 1)]
    assert bank_register(engine, 0, 0x13) == 1
    assert bank_register(engine, 0, 0x18) == ENTRIES_PER_BANK - 2


def test_trigger_parity_on_walk():
    engine = Engine()
    start = prepare(engine, 81, 0, [10, 20])
    head = engine.list_of(81)[0][0]
    engine.flip_entry_bits(1, head, 1 << 40)
    assert engine.request(0, APPEND, 81, 15, 9).error == 0
    assert new_fires(engine, start) == [(9, 1)]
    assert [threshold for _, threshold, _ in engine.list_of(81)] == [10, 20]
    assert bank_register(engine, 1, 0x14) == 1
    assert bank_register(engine, 1, 0x18) == ENTRIES_PER_BANK - 2
    assert engine.request(0, APPEND, 81, 5, 4).error == 0
    assert [action for _, _, action in engine.list_of(81)] == [4, 1, 2]


def test_trigger_parity_on_free_chain():
    engine = Engine()
    start = prepare(engine, 82, 0, [])
    free_head = engine.free_entries(2)[0]
    engine.flip_entry_bits(2, free_head, 1)
    assert engine.request(0, APPEND, 82, 100, 6).error == 0
    assert new_fires(engine, start) == [(6, 1)]
    assert bank_register(engine, 2, 0x10) == 0b11
    assert bank_register(engine, 2, 0x15) == 1
    assert engine.request(0, APPEND, 86, 100, 7).error == 1
    assert engine.request(0, APPEND, 86, 0, 8).error == 0
    assert new_fires(engine, start) == [(6, 1), (8, 0)]
    assert bank_register(engine, 2, 0x16) == 1
    engine.reset_core()
    assert bank_register(engine, 2, 0x10) == 0b01
    assert engine.request(0, APPEND, 82, 100, 6).error == 0


# fire ports

def test_fire_port_credits_and_link_up():
    engine = Engine()
    port = engine.fire_ports[0]
    assert port.link_up and port.credits == 0
    for action in range(10):
        engine.request(0, APPEND, 0, 0, action)
    assert engine.send_fires(0) == []
    for _ in range(PORT_FIRE_CREDITS):
        engine.return_credit(0)
    engine.return_credit(0)
    assert engine.ring_access(0, 0x10) == (STATUS_DONE, 0x18)
    sent = engine.send_fires(0)
    assert [fire.action for fire in sent] == list(range(8))
    assert engine.send_fires(0) == []


def test_core_reset_restarts_fire_credits():
    engine = Engine()
    for _ in range(PORT_FIRE_CREDITS):
        engine.return_credit(1)
    engine.request(0, APPEND, 1, 0, 1)
    engine.assert_core_reset()
    assert not engine.fire_ports[1].link_up
    engine.return_credit(1)
    assert engine.ring_access(0, 0x11)[0] == STATUS_CORE_NOT_READY
    with pytest.raises(ModelError):
        engine.request(0, INCREMENT, 1, 1)
    engine.release_core_reset()
    assert engine.fire_ports[1].link_up
    assert engine.ring_access(0, 0x11) == (STATUS_DONE, 0)
    assert engine.send_fires(1) == []
    engine.return_credit(1)
    assert engine.ring_access(0, 0x11) == (STATUS_DONE, 1)


# register ring

def test_ring_registers():
    engine = Engine()
    assert engine.ring_access(0, 0x00) == (STATUS_DONE, SPINE_ID)
    assert engine.ring_access(1, 0x00)[0] == STATUS_BAD_ADDRESS
    assert engine.ring_access(0, 0x00, write=True, data=1)[0] == STATUS_BAD_ADDRESS
    for node in range(5):
        engine.ring_access(node, 0x01, write=True, data=0x1000 + node)
    assert [engine.ring_access(node, 0x01)[1] for node in range(5)] == [0x1000 + node for node in range(5)]
    assert engine.ring_access(0, 0x12) == (STATUS_DONE, 0xF)
    assert engine.ring_access(2, 0x10) == (STATUS_DONE, 1)
    assert engine.ring_access(2, 0x11, write=True, data=3)[0] == STATUS_BAD_ADDRESS
    assert engine.ring_access(2, 0x19)[0] == STATUS_BAD_ADDRESS
    assert engine.ring_access(0, 0x13)[0] == STATUS_BAD_ADDRESS


def test_ring_frames():
    engine = Engine()
    back = engine.ring_frame(ring_request(3, 0x01, write=True, data=0xDEADBEEF))
    assert ring_result(back) == (1, STATUS_DONE, 0, 0xDEADBEEF)
    back = engine.ring_frame(ring_request(3, 0x01))
    assert ring_result(back) == (1, STATUS_DONE, 0, 0xDEADBEEF)
    back = engine.ring_frame(ring_request(0, 0x00))
    assert ring_result(back)[3] == SPINE_ID
    back = engine.ring_frame(ring_request(5, 0x00))
    assert ring_result(back)[:3] == (0, STATUS_DONE, 0)
    back = engine.ring_frame(ring_request(4, 0x42))
    assert ring_result(back)[:2] == (1, STATUS_BAD_ADDRESS)


def test_resets_alone():
    engine = Engine()
    engine.ring_access(1, 0x01, write=True, data=77)
    engine.request(0, SET, 4, 123)
    engine.assert_core_reset()
    assert engine.ring_access(1, 0x01) == (STATUS_DONE, 77)
    assert engine.ring_access(1, 0x18)[0] == STATUS_CORE_NOT_READY
    engine.release_core_reset()
    assert engine.count(4) == 0
    engine.request(0, SET, 4, 123)
    engine.reset_ring()
    assert engine.ring_access(1, 0x01) == (STATUS_DONE, 0)
    assert engine.count(4) == 123
