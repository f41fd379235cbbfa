"""Cycle model of the spine's port queues and slot allocation.

The model follows the port register, the two-entry queue of each port and
bank, the registered ready, the port order of response-bearing operations
and the slot arbiter cycle by cycle, as the plan gives them. Traffic is read
from the bench's trace (+trace) of a run, with the banks' hold from a probe
of the same run, so that each rule is judged on exactly that run's requests.
"""

import argparse
import random
import re
import statistics
import sys

PORTS = 4
BANKS = 4
AGE_LIMIT = 7

RULES = ("single", "two_round", "two_round_blocking", "reserve", "aged", "late_hold", "ordered")
TWO_ROUNDS = ("two_round", "two_round_blocking", "aged", "late_hold", "ordered")
URGENT_FIRST = ("two_round_blocking", "aged", "late_hold", "ordered")
AGED_FIRST = ("aged", "late_hold", "ordered")
# a loss in every eligible cycle without a grant
EVERY_LOSS = ("late_hold", "ordered")


def round_robin(request, pointer):
    for step in range(4):
        candidate = (pointer + step) % 4
        if request[candidate]:
            return candidate
    return None


def first_class(classes, pointer):
    for request in classes:
        if any(request):
            return round_robin(request, pointer)
    return None


def aged_in_order(classes, order, pointer):
    """Aged offers by the port's order of last grants, the rest round-robin."""
    aged, offer = classes
    if any(aged):
        return next(b for b in order if aged[b])
    return round_robin(offer, pointer)


class Arbiter:
    """Slot arbiter of one rule. allocate() gives {bank: port} for a cycle."""

    def __init__(self, rule):
        if rule not in RULES:
            raise ValueError(f"unknown rule {rule}")
        self.rule = rule
        self.bank_pointer = [0] * BANKS
        self.port_pointer = [0] * PORTS
        # ordered: each port's banks, the least recently accepted first, for
        # its aged offers
        self.port_order = [list(range(BANKS)) for _ in range(PORTS)]
        self.op_valid = [False] * BANKS
        self.hold_last = [False] * BANKS
        self.losses = [[0] * BANKS for _ in range(PORTS)]
        self.reserved = {}

    def bank_classes(self, eligible, blocking, aged, port_free, bank):
        request = [eligible[bank][p] and port_free[p] for p in range(PORTS)]
        if self.rule in URGENT_FIRST:
            urgent = [request[p] and blocking[p][bank] for p in range(PORTS)]
            if self.rule in AGED_FIRST:
                oldest = [request[p] and aged[p][bank] for p in range(PORTS)]
                return [oldest, urgent, request]
            return [urgent, request]
        return [request]

    def port_classes(self, offer, aged, port):
        if self.rule in AGED_FIRST:
            return [[offer[b] and aged[port][b] for b in range(BANKS)], offer]
        return [offer]

    def one_round(self, eligible, blocking, aged, bank_free, port_free):
        pick = {}
        for b in range(BANKS):
            if bank_free[b]:
                chosen = first_class(self.bank_classes(eligible, blocking, aged, port_free, b),
                                     self.bank_pointer[b])
                if chosen is not None:
                    pick[b] = chosen
        matches = {}
        for p in range(PORTS):
            offer = [pick.get(b) == p for b in range(BANKS)]
            if self.rule == "ordered":
                winner = aged_in_order(self.port_classes(offer, aged, p), self.port_order[p],
                                       self.port_pointer[p])
            else:
                winner = first_class(self.port_classes(offer, aged, p), self.port_pointer[p])
            if winner is None:
                continue
            matches[winner] = p
            bank_free[winner] = False
            port_free[p] = False
        return matches

    def allocate(self, eligible, blocking, hold):
        # Under late_hold the rounds read the hold of the cycle before and the
        # present hold masks the final grant, so a bank whose hold has just
        # risen can take a port that then gets nothing in that cycle.
        if self.rule == "late_hold":
            bank_open = [not self.hold_last[b] and not self.op_valid[b] for b in range(BANKS)]
        else:
            bank_open = [not hold[b] and not self.op_valid[b] for b in range(BANKS)]
        eligible = [[eligible[b][p] and bank_open[b] for p in range(PORTS)] for b in range(BANKS)]
        aged = [[self.losses[p][b] >= AGE_LIMIT for b in range(BANKS)] for p in range(PORTS)]
        matches = {}
        bank_free = list(bank_open)
        port_free = [True] * PORTS

        if self.rule == "reserve":
            for b, p in self.reserved.items():
                if eligible[b][p] and port_free[p]:
                    matches[b] = p
                    bank_free[b] = False
                    port_free[p] = False
                    self.bank_pointer[b] = (p + 1) % PORTS
                    self.port_pointer[p] = (b + 1) % BANKS

        first = self.one_round(eligible, blocking, aged, bank_free, port_free)
        matches.update(first)
        if self.rule in TWO_ROUNDS:
            matches.update(self.one_round(eligible, blocking, aged, bank_free, port_free))

        # Pointers move on first-round grants. Under late_hold they move on a
        # match that hold drops too, so that a bank whose hold rises in
        # alternate cycles cannot keep winning one port.
        # Under ordered a bank that a port takes in the first round goes
        # behind the port's other banks.
        for b, p in first.items():
            if not hold[b] or self.rule == "late_hold":
                self.bank_pointer[b] = (p + 1) % PORTS
                self.port_pointer[p] = (b + 1) % BANKS
                if self.rule == "ordered":
                    self.port_order[p].remove(b)
                    self.port_order[p].append(b)
        matches = {b: p for b, p in matches.items() if not hold[b]}

        # a bank closed now opens next cycle; it books a port left free now
        if self.rule == "reserve":
            booked = {}
            closed = [self.op_valid[b] and not hold[b] for b in range(BANKS)]
            pick = {}
            for b in range(BANKS):
                if closed[b]:
                    request = [self.raw_eligible[b][p] and port_free[p] for p in range(PORTS)]
                    chosen = round_robin(request, self.bank_pointer[b])
                    if chosen is not None:
                        pick[b] = chosen
            for p in range(PORTS):
                offer = [pick.get(b) == p for b in range(BANKS)]
                winner = round_robin(offer, self.port_pointer[p])
                if winner is not None:
                    booked[winner] = p
            self.reserved = booked

        for b in range(BANKS):
            for p in range(PORTS):
                if matches.get(b) == p:
                    self.losses[p][b] = 0
                elif self.rule in EVERY_LOSS:
                    # every eligible cycle without a grant counts
                    if eligible[b][p] and not hold[b]:
                        self.losses[p][b] = min(self.losses[p][b] + 1, AGE_LIMIT)
                elif b in matches and eligible[b][p]:
                    self.losses[p][b] = min(self.losses[p][b] + 1, AGE_LIMIT)
        self.op_valid = [b in matches for b in range(BANKS)]
        self.hold_last = list(hold)
        return matches


class Spine:
    """Port registers and queues of the four request ports around one arbiter."""

    def __init__(self, rule, requests):
        self.arbiter = Arbiter(rule)
        self.requests = [list(r) for r in requests]
        self.next = [0] * PORTS
        self.ready = [True] * PORTS
        self.port_valid = [False] * PORTS
        self.port_op = [None] * PORTS
        self.queue = [[[] for _ in range(BANKS)] for _ in range(PORTS)]
        self.order = [[] for _ in range(PORTS)]
        self.accepts = []
        self.grants = []
        self.wait = [[0] * BANKS for _ in range(PORTS)]
        self.longest_wait = 0

    def offered(self, port, cycle):
        if self.next[port] >= len(self.requests[port]):
            return None
        bank, response, release = self.requests[port][self.next[port]]
        return (bank, response) if cycle >= release else None

    def step(self, cycle, hold=(False,) * BANKS):
        offer = [self.offered(p, cycle) for p in range(PORTS)]
        accept = [self.ready[p] and offer[p] is not None for p in range(PORTS)]
        push = [[self.port_valid[p] and self.port_op[p][0] == b for b in range(BANKS)] for p in range(PORTS)]
        count = [[len(self.queue[p][b]) for b in range(BANKS)] for p in range(PORTS)]
        eligible = [[count[p][b] != 0
                     and (not self.queue[p][b][0]
                          or (bool(self.order[p]) and self.order[p][0] == b))
                     for p in range(PORTS)] for b in range(BANKS)]
        blocking = [[count[p][b] == 2 or (count[p][b] == 1 and push[p][b]) for b in range(BANKS)]
                    for p in range(PORTS)]
        bank_open = [not hold[b] and not self.arbiter.op_valid[b] for b in range(BANKS)]
        self.arbiter.raw_eligible = eligible
        matches = self.arbiter.allocate(eligible, blocking, hold)

        for b, p in matches.items():
            response = self.queue[p][b].pop(0)
            if response:
                assert self.order[p][0] == b, "port order broken"
                self.order[p].pop(0)
            self.grants.append((cycle, p, b))
        for p in range(PORTS):
            if self.port_valid[p]:
                bank, response = self.port_op[p]
                self.queue[p][bank].append(response)
                assert len(self.queue[p][bank]) <= 2, "queue overflow"
                if response:
                    self.order[p].append(bank)
            room = True
            for b in range(BANKS):
                next_count = len(self.queue[p][b])
                if not (next_count == 0 or (next_count == 1 and not (accept[p] and offer[p][0] == b))):
                    room = False
                if matches.get(b) == p:
                    self.wait[p][b] = 0
                elif eligible[b][p] and bank_open[b]:
                    self.wait[p][b] += 1
                self.longest_wait = max(self.longest_wait, self.wait[p][b])
            self.ready[p] = room
            self.port_valid[p] = accept[p]
            if accept[p]:
                self.port_op[p] = offer[p]
                self.next[p] += 1
                self.accepts.append(cycle)

    def done(self):
        return all(self.next[p] == len(self.requests[p]) for p in range(PORTS)) \
            and not any(self.port_valid) and not any(q for port in self.queue for q in port)


def run(spine, holds=None, start=0, limit=1_000_000):
    cycle = start
    while not spine.done():
        spine.step(cycle, holds(cycle) if holds else (False,) * BANKS)
        cycle += 1
        if cycle - start > limit:
            raise RuntimeError("no progress")
    return spine


def rate(accepts):
    return len(accepts) / (accepts[-1] - accepts[0] + 1)


TAKE = re.compile(r"^(\d+): port (\d) takes opcode (\d) counter (\d+)")
HOLD = re.compile(r"^(\d+): hold ([01]{4})$")


def read_trace(path, count_per_port=1000):
    """The random run's set-up operations and its first phase of uniform increments.

    Returns the set-up requests, the phase's requests (bank, response-bearing,
    release cycle), the phase's traced accept cycles and the banks' holds.
    """
    setup = [[] for _ in range(PORTS)]
    phase = [[] for _ in range(PORTS)]
    cycles = []
    holds = {}
    with open(path) as trace:
        for line in trace:
            hold = HOLD.match(line)
            if hold:
                holds[int(hold.group(1))] = tuple(hold.group(2)[3 - b] == "1" for b in range(BANKS))
                continue
            take = TAKE.match(line)
            if not take:
                continue
            cycle, port, opcode, counter = (int(group) for group in take.groups())
            if opcode == 0 and len(cycles) < PORTS * count_per_port:
                phase[port].append(counter % BANKS)
                cycles.append(cycle)
            elif not cycles:
                setup[port].append((counter % BANKS, opcode != 0, 0))
    if any(len(r) != count_per_port for r in phase):
        raise ValueError(f"{path}: expected {count_per_port} increments on each port, "
                         f"found {[len(r) for r in phase]}")
    if not holds:
        raise ValueError(f"{path}: no hold lines; the trace needs the hold probe")
    release = cycles[0]
    phase = [[(bank, False, release) for bank in port] for port in phase]
    return setup, phase, cycles, holds


def replay(rule, setup, phase, holds, release):
    """Set-up operations first, for the pointers they leave, then the phase from its release cycle."""
    spine = Spine(rule, setup)
    run(spine)
    arbiter = spine.arbiter
    spine = Spine(rule, phase)
    spine.arbiter = arbiter
    arbiter.op_valid = [False] * BANKS
    arbiter.hold_last = list(holds.get(release - 2, (False,) * BANKS))
    run(spine, lambda cycle: holds.get(cycle - 1, (False,) * BANKS), start=release)
    return spine


def uniform(seed, count_per_port=1000):
    generator = random.Random(seed)
    return [[(generator.randrange(BANKS), False, 0) for _ in range(count_per_port)] for _ in range(PORTS)]


def hot_bank(seed, count_per_port=1000):
    """Ports 1 to 3 send nine in ten requests to bank 0, port 0 spreads its own."""
    generator = random.Random(seed)
    requests = [[(generator.randrange(BANKS), False, 0) for _ in range(count_per_port)]]
    for _ in range(PORTS - 1):
        requests.append([(0 if generator.random() < 0.9 else generator.randrange(BANKS), False, 0)
                         for _ in range(count_per_port)])
    return requests


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", help="log of the bench's random run with +trace and the hold probe")
    parser.add_argument("--rule", action="append", choices=RULES)
    parser.add_argument("--match-rule", choices=RULES,
                        help="the rule of the traced RTL: its accept cycles must equal the model's")
    parser.add_argument("--seeds", type=int, default=20)
    args = parser.parse_args()

    setup, phase, traced, holds = read_trace(args.trace)
    print(f"trace {args.trace}: {len(traced)} increments from cycle {traced[0]}, rate {rate(traced):.3f}")
    status = 0
    if args.match_rule:
        spine = replay(args.match_rule, setup, phase, holds, traced[0])
        if sorted(spine.accepts) == sorted(traced):
            print(f"rule {args.match_rule}: every accept cycle equals the trace's")
        else:
            model = sorted(spine.accepts)
            first = next(i for i, (a, b) in enumerate(zip(model, sorted(traced))) if a != b)
            print(f"rule {args.match_rule}: accept {first} at cycle {model[first]}, trace {sorted(traced)[first]}")
            status = 1

    print(f"{'rule':20s} {'trace':>7s} {'uniform':>8s} {'lowest':>7s} {'wait':>5s} {'hot wait':>9s}")
    for rule in args.rule or RULES:
        traced_run = replay(rule, setup, phase, holds, traced[0])
        uniform_runs = [run(Spine(rule, uniform(seed))) for seed in range(args.seeds)]
        hot_runs = [run(Spine(rule, hot_bank(seed))) for seed in range(args.seeds)]
        uniform_rates = [rate(spine.accepts) for spine in uniform_runs]
        print(f"{rule:20s} {rate(traced_run.accepts):7.3f} {statistics.mean(uniform_rates):8.3f} "
              f"{min(uniform_rates):7.3f} {max(s.longest_wait for s in uniform_runs + [traced_run]):5d} "
              f"{max(s.longest_wait for s in hot_runs):9d}")
    return status


if __name__ == "__main__":
    sys.exit(main())
