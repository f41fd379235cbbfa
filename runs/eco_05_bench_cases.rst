Slot allocation ECO, bench cases and z3 proof
=============================================

Two cases that the review of release 1.1 left unchecked (R41 and R44) are
added to the ECO's bench patch, which both the ECO and the 1 GHz grade run.
Sign-off allows twelve bench runs and the ECO's design file has twelve, so
both cases run at the end of the allocation run (``+test=allocation
+seed=9``) and can also be started alone as ``+test=hold_fall`` and
``+test=reset_grants``. The bench reads each grant from its fetch-and-add
response, eight cycles earlier, because it may not reach inside the design.

hold_fall holds each bank in turn by stopping its fire port until its fire
queue reaches the partition's hold level, queues a fetch-and-add to it from
another port, then releases the port. The grant must come in the cycle in
which hold falls, two cycles after the first fire word leaves. reset_grants
starts each part with a core reset and checks the first contended grants
against the reset state that the interface specification gives in Ordering:
four ports to one bank (latencies 10, 12, 14 and 16 for each bank), two
banks picking one port (its pointer takes bank 0 first, latencies 11 and
13), and two aged heads at one port (its order takes bank 0 first, latency
25). The bench's allocation model now starts from the reset state too.

Each case fails on a copy of the patched arbiter changed for it (``make
slot-cases-bad``)::

  slot cases: hold_fall fails with hold_late as expected: ERROR cycle 538: hold_fall bank 0 port 1: hold falls in cycle 529, the request is granted in cycle 530
  slot cases: reset_grants fails with bank_pointer as expected: ERROR cycle 702: rsp1 after 10 cycles, the allocation rules give 12 (bank 0)
  slot cases: reset_grants fails with port_pointer as expected: ERROR cycle 2193: rsp1 after 12 cycles, the allocation rules give 11 (bank 0)
  slot cases: reset_grants fails with port_order as expected: ERROR cycle 2599: rsp2 after 27 cycles, the allocation rules give 25 (bank 0)

hold_late lets the rounds also see the hold of the cycle before, the second
form's rule, and the other three reset a pointer or the port order to
another value. The sign-off bench of the ECO passed its twelve runs at
1.176 ns and at 1.0 ns with these cases in, with the random rate at 1.686
and the workload at 1,700.68 and 2,000.00 per us.

The hold level (11 fire-queue places) and the two cycles from the first
fire word to the falling hold are properties of the RTL, not of the
specification. The bench cannot see hold, so neither is checked by it; a
probe bound into the arbiter in a scratch build confirmed both for every
bank.

Slot proof on z3
----------------

The wait and ingress tasks of the slot proof ran with smtbmc on z3 (``make
slot-proof-z3``, tasks wait_z3 and ingress_z3, 1,200 s limit each) beside the
Yices runs of ``make slot-proof``, twice: first in a clean clone of the
commit with one other proof beside it, then in the main checkout at low
priority beside two sign-off runs.

===========  ======  ==========================================  =========
task         solver  result                                      wall time
===========  ======  ==========================================  =========
wait         yices   DONE (PASS, rc=0), both runs                5 s
wait         z3      DONE (PASS, rc=0), both runs                18 s, 13 s
ingress      yices   DONE (PASS, rc=0), both runs                8 s, 10 s
ingress      z3      first run DONE (PASS, rc=0)                 1,194 s
ingress      z3      second run DONE (TIMEOUT, rc=8): base case  1,202 s
                     passed, induction step undecided
===========  ======  ==========================================  =========

So z3 proves the wait bound quickly and the ingress behaviour only near its
limit: the second run is undecided, and the target failed it as not proved.
The Yices proofs, which CI runs, decide both in seconds. slot-proof-z3 is
not in CI.
