from dataclasses import dataclass

COUNT_WIDTH = 40
COUNT_MAX = (1 << COUNT_WIDTH) - 1
BANKS = 4
COUNTERS_PER_BANK = 512
ENTRIES_PER_BANK = 1024
FIRE_PORTS = 2
PORT_FIRE_CREDITS = 8
SPINE_ID = 0x54434531
EVENT_COUNT_MAX = (1 << 16) - 1
FIRE_COUNT_MAX = (1 << 32) - 1
SCRATCH_MAX = (1 << 32) - 1

INCREMENT = 0
FETCH_ADD = 1
SET = 2
APPEND = 3

STATUS_DONE = 0
STATUS_CORE_NOT_READY = 1
STATUS_BAD_ADDRESS = 2

RING_NODES = 5
FRAME_BYTES = 6


@dataclass(frozen=True)
class Request:
    port: int
    opcode: int
    counter: int
    operand: int = 0
    action: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Response:
    port: int
    tag: int
    count: object
    error: int


@dataclass(frozen=True)
class Fire:
    port: int
    action: int
    counter: int
    error: int


def request_word(request):
    word = (request.opcode & 0x3) << 70
    word |= (request.counter & 0x7FF) << 59
    word |= (request.operand & COUNT_MAX) << 19
    word |= (request.action & 0xFFF) << 7
    word |= request.tag & 0x7F
    return word


def decode_request(port, word):
    return Request(
        port=port,
        opcode=(word >> 70) & 0x3,
        counter=(word >> 59) & 0x7FF,
        operand=(word >> 19) & COUNT_MAX,
        action=(word >> 7) & 0xFFF,
        tag=word & 0x7F,
    )


def response_word(response):
    count = 0 if response.count is None else response.count
    return (count << 8) | ((response.tag & 0x7F) << 1) | (response.error & 1)


def fire_word(fire):
    return ((fire.action & 0xFFF) << 12) | ((fire.counter & 0x7FF) << 1) | (fire.error & 1)


def bank_of(counter):
    return counter & 0x3


def index_of(counter):
    return counter >> 2


def fire_port_of(bank):
    return bank & 1


def counter_location(counter):
    index = index_of(counter)
    return bank_of(counter), index & 1, index >> 1


def entry_location(bank, entry):
    return bank, 2 + (entry & 0x3), entry >> 2


def weight(mask):
    return bin(mask).count("1")


def saturate(value, limit):
    return value if value < limit else limit


class ModelError(Exception):
    pass


class CounterWord:

    def __init__(self):
        self.count = 0
        self.entries = []
        self.error_mask = 0

    def rewrite(self):
        self.error_mask = 0


class Entry:

    def __init__(self):
        self.threshold = 0
        self.action = 0
        self.error_mask = 0

    def parity_bad(self):
        return weight(self.error_mask) % 2 == 1

    def rewrite(self):
        self.error_mask = 0


class FirePort:

    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.credits = 0
        self.overflow = False
        self.link_up = False
        self.pending = []

    def return_credit(self):
        if not self.link_up:
            return
        if self.credits == PORT_FIRE_CREDITS:
            self.overflow = True
            return
        self.credits += 1

    def send(self):
        sent = []
        while self.pending and self.credits > 0:
            sent.append(self.pending.pop(0))
            self.credits -= 1
        return sent

    def register(self):
        return self.credits | (int(self.overflow) << 4)


class Bank:

    def __init__(self, number):
        self.number = number
        self.scratch = 0
        self.sweep()

    def sweep(self):
        self.counters = [CounterWord() for _ in range(COUNTERS_PER_BANK)]
        self.entries = [Entry() for _ in range(ENTRIES_PER_BANK)]
        self.free = list(range(ENTRIES_PER_BANK))
        self.allocation_stopped = False
        self.lost = set()
        self.events = {
            "sec_count": 0,
            "ded_count": 0,
            "pop_parity": 0,
            "walk_parity": 0,
            "free_parity": 0,
            "append_errors": 0,
        }
        self.fire_count = 0

    def count_event(self, name):
        self.events[name] = saturate(self.events[name] + 1, EVENT_COUNT_MAX)

    def registers(self):
        status = 1 | (int(self.allocation_stopped) << 1)
        return {
            0x10: status,
            0x11: self.events["sec_count"],
            0x12: self.events["ded_count"],
            0x13: self.events["pop_parity"],
            0x14: self.events["walk_parity"],
            0x15: self.events["free_parity"],
            0x16: self.events["append_errors"],
            0x17: self.fire_count,
            0x18: len(self.free),
        }


class Engine:

    def __init__(self):
        self.banks = [Bank(number) for number in range(BANKS)]
        self.fire_ports = [FirePort(number) for number in range(FIRE_PORTS)]
        self.spine_scratch = 0
        self.core_in_reset = False
        self.fires = []
        self.responses = [[] for _ in range(4)]
        self.release_core_reset()

    # resets

    def assert_core_reset(self):
        self.core_in_reset = True
        for port in self.fire_ports:
            port.reset()

    def release_core_reset(self):
        for bank in self.banks:
            bank.sweep()
        self.core_in_reset = False
        for port in self.fire_ports:
            port.link_up = True

    def reset_core(self):
        self.assert_core_reset()
        self.release_core_reset()

    def reset_ring(self):
        self.spine_scratch = 0
        for bank in self.banks:
            bank.scratch = 0

    # fault injection

    def flip_counter_bits(self, counter, mask):
        bank, index = bank_of(counter), index_of(counter)
        self.banks[bank].counters[index].error_mask ^= mask

    def flip_entry_bits(self, bank, entry, mask):
        self.banks[bank].entries[entry].error_mask ^= mask

    # inspection

    def count(self, counter):
        return self.banks[bank_of(counter)].counters[index_of(counter)].count

    def list_of(self, counter):
        bank = self.banks[bank_of(counter)]
        word = bank.counters[index_of(counter)]
        return [(entry, bank.entries[entry].threshold, bank.entries[entry].action) for entry in word.entries]

    def free_entries(self, bank):
        return list(self.banks[bank].free)

    # requests

    def request(self, port, opcode, counter, operand=0, action=0, tag=0):
        if self.core_in_reset:
            raise ModelError("no port accepts a request during core reset")
        if not 0 <= counter < BANKS * COUNTERS_PER_BANK:
            raise ModelError("counter out of range")
        bank = self.banks[bank_of(counter)]
        word = bank.counters[index_of(counter)]
        operand &= COUNT_MAX
        fires_before = len(self.fires)

        # counter word read
        poisoned = self.read_counter(bank, word)

        if poisoned:
            response = self.poisoned_operation(bank, word, opcode, operand, port, tag)
        else:
            old_count = word.count
            error = 0
            if opcode == INCREMENT or opcode == FETCH_ADD:
                word.count = saturate(word.count + operand, COUNT_MAX)
                self.pop_reached(bank, word, counter)
            elif opcode == SET:
                word.count = operand
                self.pop_reached(bank, word, counter)
            else:
                error = self.append(bank, word, counter, operand, action)
            word.rewrite()
            response = Response(port, tag, old_count, error)

        self.deliver(self.fires[fires_before:])
        if opcode == INCREMENT:
            return None
        self.responses[port].append(response)
        return response

    def read_counter(self, bank, word):
        errors = weight(word.error_mask)
        if errors == 0:
            return False
        if errors == 1:
            bank.count_event("sec_count")
            word.rewrite()
            return False
        if errors == 2:
            bank.count_event("ded_count")
            if word.entries:
                bank.lost.update(word.entries)
                word.entries = []
            return True
        raise ModelError("more than two flipped bits in a counter word")

    def poisoned_operation(self, bank, word, opcode, operand, port, tag):
        # the stored count is not trusted, so the response count is left undefined
        if opcode == SET:
            word.count = operand
            word.entries = []
            word.rewrite()
        if opcode == APPEND:
            bank.count_event("append_errors")
        return Response(port, tag, None, 1)

    def pop_reached(self, bank, word, counter):
        while word.entries and word.count >= bank.entries[word.entries[0]].threshold:
            head = word.entries.pop(0)
            entry = bank.entries[head]
            if entry.parity_bad():
                bank.count_event("pop_parity")
                self.fire(bank, counter, entry.action, 1)
                bank.lost.add(head)
                bank.lost.update(word.entries)
                word.entries = []
                return
            self.fire(bank, counter, entry.action, 0)
            entry.rewrite()
            bank.free.insert(0, head)

    def append(self, bank, word, counter, threshold, action):
        if word.count >= threshold:
            self.fire(bank, counter, action, 0)
            return 0
        if bank.allocation_stopped or not bank.free:
            bank.count_event("append_errors")
            return 1

        # allocation from the free head
        allocated = bank.free[0]
        if bank.entries[allocated].parity_bad():
            bank.count_event("free_parity")
            bank.allocation_stopped = True
            self.fire(bank, counter, action, 1)
            return 0
        bank.free.pop(0)

        # sorted insert walk
        position = 0
        while position < len(word.entries) and bank.entries[word.entries[position]].threshold <= threshold:
            if bank.entries[word.entries[position]].parity_bad():
                bank.count_event("walk_parity")
                self.fire(bank, counter, action, 1)
                bank.entries[allocated].rewrite()
                bank.free.insert(0, allocated)
                return 0
            position += 1
        entry = bank.entries[allocated]
        entry.threshold = threshold
        entry.action = action
        entry.rewrite()
        if position > 0:
            bank.entries[word.entries[position - 1]].rewrite()
        word.entries.insert(position, allocated)
        return 0

    def fire(self, bank, counter, action, error):
        bank.fire_count = saturate(bank.fire_count + 1, FIRE_COUNT_MAX)
        self.fires.append(Fire(fire_port_of(bank.number), action, counter, error))

    def deliver(self, fires):
        for fire in fires:
            self.fire_ports[fire.port].pending.append(fire)

    # fire ports

    def return_credit(self, port):
        if self.core_in_reset:
            return
        self.fire_ports[port].return_credit()

    def send_fires(self, port):
        return self.fire_ports[port].send()

    # register ring

    def spine_registers(self):
        return {
            0x10: self.fire_ports[0].register(),
            0x11: self.fire_ports[1].register(),
            0x12: (1 << BANKS) - 1,
        }

    def ring_access(self, node, address, write=False, data=0):
        if address >= 0x10:
            if self.core_in_reset:
                return STATUS_CORE_NOT_READY, data
            if node == 0:
                registers = self.spine_registers()
            else:
                registers = self.banks[node - 1].registers()
            if write or address not in registers:
                return STATUS_BAD_ADDRESS, data
            return STATUS_DONE, registers[address]
        if address == 0x00 and node == 0 and not write:
            return STATUS_DONE, SPINE_ID
        if address == 0x01:
            if write:
                self.write_scratch(node, data & SCRATCH_MAX)
                return STATUS_DONE, data
            return STATUS_DONE, self.read_scratch(node)
        return STATUS_BAD_ADDRESS, data

    def read_scratch(self, node):
        if node == 0:
            return self.spine_scratch
        return self.banks[node - 1].scratch

    def write_scratch(self, node, value):
        if node == 0:
            self.spine_scratch = value
        else:
            self.banks[node - 1].scratch = value

    def ring_frame(self, frame):
        if len(frame) != FRAME_BYTES:
            raise ModelError("a frame is six bytes")
        frame = bytearray(frame)
        for node in range(RING_NODES):
            done = (frame[0] >> 3) & 1
            hop = (frame[0] >> 4) & 0x7
            if done:
                continue
            if hop > 0:
                frame[0] = (frame[0] & 0x8F) | ((hop - 1) << 4)
                continue
            write = (frame[0] >> 7) & 1
            data = int.from_bytes(frame[2:6], "little")
            status, data = self.ring_access(node, frame[1], bool(write), data)
            frame[0] = (frame[0] & 0xF0) | 0x08 | (status << 1)
            frame[2:6] = data.to_bytes(4, "little")
        return bytes(frame)


def ring_request(node, address, write=False, data=0):
    first = (int(write) << 7) | ((node & 0x7) << 4)
    return bytes([first, address & 0xFF]) + (data & SCRATCH_MAX).to_bytes(4, "little")


def ring_result(frame):
    done = (frame[0] >> 3) & 1
    status = (frame[0] >> 1) & 0x3
    hop = (frame[0] >> 4) & 0x7
    return done, status, hop, int.from_bytes(frame[2:6], "little")
