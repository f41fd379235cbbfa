Slot allocation rule
====================

Release 1.0 reached 1.570 updates a cycle in the random run (seed 1) against
the early queue model's 1.71. That early model was not kept, and it left out
the registered ready of the ports and the allocation rule, so
model/slot_model.py was written to follow the port registers, queues, ready,
port order and slot arbiter cycle by cycle. It reads the random run's trace
(``+trace``) and the banks' hold from a probe bound into the bench
(model/slot_hold_probe.sv), replays the set-up appends for the pointers they
leave, and then runs the 4,000 uniform increments from their first accept
cycle. With the release 1.0 rule it repeats every one of the 4,000 accept
cycles of the trace (``make model-slot``), which a one-cycle shift of the
hold or a wrong reset value of the bank pointers had broken while the model
was written.

The gap to the ceiling of 2 has two causes. A bank whose first-round pick is
taken by another bank loses its slot, and a port whose queue for one bank is
full holds its ready low and stops feeding the other banks. Each candidate
rule was run on the traced traffic, on 20 seeds of uniform traffic and on
20 seeds of traffic with three ports sending nine requests in ten to bank 0.

==========================  ======  =======  ======  ====  ========
rule                        random  uniform  lowest  wait  hot wait
==========================  ======  =======  ======  ====  ========
one round (release 1.0)     1.570   1.573    1.539   7     5
two rounds                  1.621   1.634    1.597   7     7
two rounds, urgent first    1.686   1.671    1.625   21    1,866
booking over the slot       1.615   1.633    1.603   13    24
two rounds, aged first      1.686   1.677    1.649   8     7
==========================  ======  =======  ======  ====  ========

The second round alone recovers a third of the gap. Serving urgent queues
first (two entries, or one and another in the port register) removes most
ready stalls, but a head in a queue that never becomes urgent then waits
without bound under the hot-bank traffic (1,866 eligible cycles). Heads that
have seen their bank serve other ports 7 times go ahead of both classes, at
the bank and at their port, which bounds the wait and keeps the rate.

The patched RTL (eco/slot_allocation/rtl.patch) gives FIGURE
random_updates_per_cycle 1.686 in the simulator's run and in the sign-off
bench, and the model repeats all 4,000 of its accept cycles. Every other
bench run passes unchanged: the workload gives 1,700.68 increments a
microsecond and every port and bank pair a fetch-and-add latency of 10
cycles. The mixed phase of the random run moved from 0.457 to 0.470 in the
simulator used by the project's own runs and from 0.472 to 0.455 in the
sign-off bench, whose simulator orders the command engine's stalls
differently.

A random search of the arbiter alone (200 seeds of 20,000 cycles, with
eligibility, urgency and hold drawn at random and one head kept eligible)
gave a largest wait of 11 eligible cycles without a grant. A directed search
of the rule, made for its review, found 16. The bench runs are held to 32 by
the probe of ``make slot-wait``, whose largest count in the 12 runs is 8 (the
random, gaps and resets runs). No bound is proved.

Synthesis of the patched top gives 15,952 cells against 14,345, 4,005
registers against 3,957 (the 48 age registers), and meets the clock by 1 ps
in its own estimate, with the latest path from a port's order count through
both rounds to a queue data register.
