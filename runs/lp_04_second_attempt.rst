Low-power build, second attempt
===============================

The second attempt answers every mutant survivor of runs LB2 and LT2 that
legal traffic can reach, decides the fourth list item's raise by proof, and
removes the hold buffers that the gated partition had added. The RTL of the
build, the released layouts and the mutant draw are unchanged. Runs LB3 and
LT4 sign off the new layouts with --record, and LT5 renews the top's rows
after release run R7 had rebuilt the top from empty.

Mutant survivors
----------------

The build's bench patch gained three cases, and one of its twelve runs now
goes in the scan capture state. The interface specification (section Behaviour
in reset) now states that state: with test_mode high and scan_en low
every clock gate is held open, the SRAMs accept accesses, and the engine
operates normally, so each register loads under its own load condition
alone. The random run (+test=random +seed=1 +capture) forces test_mode high
and scan_en low from before reset to the end, and so checks each gated
group's load condition without its gate, as at-speed capture relies on. Its
figures equal the mission-mode run's (1.686 updates a cycle), and the gate
checks (make lp-gate-checks) take it in mission mode, since nothing is
judged with the gates held open. The bench's twelve runs are the most that
sign-off takes, so no run could be added.

The errors run gained two cases. An append to a second counter, taken two
cycles behind the increment that starts twelve pops of the first, finds its
word poisoned when its turn comes, and must fire once with error set and
count exactly one uncorrectable error. Then 32,832 appends walk into one
corrupt entry, each firing with error set, and the walk parity count must
read 32,832, which carries it past bit 15. The errors run takes 10 s on its
own (2 s before), and the twelve runs about 28 s.

===========  ===========================================  ==============================================
survivor     change                                       verdict and evidence
===========  ===========================================  ==============================================
bank 90      walk parity count, bit 15 of the increment   caught, errors run (the count read 0x40 against
                                                          0x8040, 32,832)
bank 98      a poisoned word found by a waiting append    caught, errors run (uncorrectable count rose by
             is popped again                              2 for one append)
bank 106     item 2's raise as the load condition of      caught, random run in the capture state
             its highest count
top 0        bit 32 of item 3's held value                caught, random run in the capture state
bank 18      the fourth item's raise tied low             unreachable, proved (make lp-raise-proof)
bank 99,     busy stuck at 1, so the root gate never      changes the root gate's enable alone: an idle
top 97       closes                                       partition keeps every register and disables
                                                          its memories (make lp-idle-gate-proof)
bank 93      the core access repeated while acknowledge   the read value is sampled later, inside the
             is high                                      frame's service window, which the
                                                          specification leaves open (trace: 188 against
                                                          172 for a register that counts cycles, both
                                                          between the last byte in and the first out)
bank 0       the core reset left out of the ring half     no port change, since init_done aborts the
             of the register crossing                     access on the same ring edge: proved on the
                                                          ring node (make lp-crossing-reset-proof) with
                                                          init_done's behaviour assumed, and simulated
                                                          (make lp-crossing-reset-sim, 160,000 frames)
top 95       the default arm of access_valid set          adds trigger memory reads that no output uses;
                                                          case analysis, not proved
bank 3, 7,   window entries 3 to 19                       unreachable, proved (make lp-window-proof: at
27, 28, 94,                                               most 3 of 20 entries valid)
107; top 1,
5, 20, 27,
28, 30
===========  ===========================================  ==============================================

The targets of tests/survivors, described in its README, give the evidence
for 0, 99 and 97 from the build's patched sources, each with a bad case
that must fail: the idle proof (yosys SAT, 11 s) fails on a copy in which
hold_seen loads the inverse of hold; the crossing reset proof (SymbiYosys,
PDR, 4 to 7 minutes) compares the released ring node with the mutated one
under the reset rules and fails with a trace on mutant 93's node; the
differential simulation (40 seeds, 160,000 frames, 21,547 core resets, 0
differences) finds 82,642 differences on that node. The crossing reset
proof assumes that init_done falls by the second clk edge of a core reset
and rises only well after its release, as the RTL has it; that is not
proved on tce_bank, and without it the solver finds a difference in
ring_out_valid. The read trace of 93 and the case analysis of top 95 were
made outside the repository. The idle proof, the simulation and the bad
cases joined CI; the crossing reset proof runs with the build's checks.

Fourth item's raise
-------------------

make lp-raise-proof shows by k-induction at depth 4 (yices, 2 s) that no port
operation of a bank ever raises list item 3, under the window proof's four
port rules, and that the model has the four items and the raise. Depth 3 is
undecided. make lp-raise-proof-bad runs two cases that must end in a trace:
the third item's raise (step 13) and a spine that still grants two cycles
after hold rises (step 15). Both targets joined the build's checks and CI's
gate lane. Survivor 18 is thus unreachable, and no test can catch it.

Hold buffers
------------

LB2's partition placed 3,172 hold buffers (instances named hold<N> in the
finished DEF; the earlier record's 3,214 came from the repair counts) against
1,208 in the released partition. The clock tree was not their cause.
make lp-clock-report reads the latency of gated and ungated sinks after the
tree with one corner loaded. At LB2 the gated sinks arrived 5.7 ps (SS) and
5.1 ps (FF) later than the ungated ones on average, and each register gate
stood within 11 um of its sinks. The buffers sat on scan shift hops: the
chains were stitched by location alone, so 2,550 of the 4,276 hops ran from
a flop below one gate to a flop below another. A Q to SI hop keeps about
1 ps of hold slack at zero skew after the 8 ps uncertainty, the 20 ps repair
margin and the derate on the clock path that the two flops do not share, so
most hops between two gates' subtrees took a buffer. Trials of the tree
builder's skew bound, its timing switch and larger sink clusters, judged at
the tree stage, left the failing hops where they were or added latency.

The fix is in the placement stage's stitching: with
scan_group_by_clock_gate set, which flow/bank/settings_lp.tcl alone sets,
the flops of each gate follow each other in the chain, the groups in the
order of their mean place along the serpentine. Chain membership and length
stay as they were (2,087, 2,087 and 102). The released, 1 GHz and compact
placements came out byte for byte as before.

========================================  ==========  ==========  ==========
figure                                    released    LB2, LT2    LB3, R7
========================================  ==========  ==========  ==========
shift hops between two gates (of 4,276)   24          2,550       86
gated minus ungated mean latency, SS      n/a         +5.7 ps     +3.6 ps
gated minus ungated mean latency, FF      n/a         +5.1 ps     +1.9 ps
ungated sink spread, SS / FF              14.6 /      28.0 /      17.8 /
                                          15.0 ps     15.7 ps     17.3 ps
hold buffers, partition                   1,208       3,172       974
clock buffers, partition                  240         423         388
cells, partition                          21,239      23,604      21,563
cells, top                                17,900      19,507      20,748
cells, all levels                         102,856     113,923     107,000
setup, partition (SS)                     +59.8 ps    +40.9 ps    +46.6 ps
hold, partition (FF)                      +18.2 ps    +16.4 ps    +17.7 ps
setup, top (SS)                           +96.9 ps    +93.9 ps    +86.4 ps
hold, top (FF)                            +19.4 ps    +19.2 ps    +8.2 ps
sign-off power, partition                 31.19 mW    28.31 mW    28.34 mW
sign-off power, top                       129.5 mW    117.91 mW   118.02 mW
IR drop, partition                        0.53%       0.49%       0.68%
========================================  ==========  ==========  ==========

Latency is make lp-clock-report's at the tree stage; cells, slack, power
and drop are sign-off's (LB2 and LT2 of lp_02_signoff.rst, B7 and T6 of
release 1.0, LB3 and R7's tce_top_lp here). The released top's power is
release 1.1's.

The top's placement stage listed the partition's LEF but not its timing
views among its inputs. The new partition kept its outline and pins, so in
the main checkout the floorplan came out unchanged, placement was not
redone, and LT4 judged a top placed against the first partition's views:
setup +56.7 ps and hold +12.0 ps, 19,599 cells. Release run R7 built the
top from empty and gave setup +86.4 ps and hold +8.2 ps with 20,748 cells,
so its record check failed on cell area and setup. Every top stage now
lists the partition views that it reads; the main checkout's top then
came out byte for byte as R7's, and the released, 1 GHz and compact tops
as before. LT5 ran sign-off's placement, routing, parasitics, slack, power
and IR drop checks with --record on that top to renew its rows; the rest of
its checks are R7's on the same layout.

The top's worst hold, +8.2 ps at FF, is a shift hop in the spine from a
flop below one fire-port gate to one below the other (u_spine.g_fire[0]
into g_fire[1]), whose subtrees differ by 49 ps; a hold buffer stands on
it. The partition no longer has such hops, but the top's chains were not
grouped by gate. Flat timing gives setup +34.8 ps and hold +9.6 ps (R7).

Sign-off
--------

LB3 is the partition's sign-off with --record. LT3 ran beside it and
failed power and IR drop, whose checks read the partition's report, which
LB3 had emptied at its start; LT4 repeated it after LB3 had ended, on the
stale top placement described above::

  SIGNOFF OPEN tce_bank_lp (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tce_top_lp (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

The partition catches 24 of 30 over all modules (80%, bar 85%) and 16 of
20 in control logic (80%, bar 70%, passed). Its six survivors in the all
draw are window entries 3 to 19 (3, 7, 27, 28), the fourth item's raise
(18), both proved unreachable, and the crossing reset (0), which changes no
port (make lp-crossing-reset-proof). The top catches 24 of 30 (80%), its six survivors all in window
entries 3 to 19, and 18 of 20 in control logic (90%). The
pending rows (signoff/pending) give these figures and causes.

The build's own checks on the new layouts (make lp-checks, in R7) passed,
among them flat timing (setup +34.8 ps at SS, hold +9.6 ps at FF), scan
shift, the floorplan and supply checks, equivalence, the gate checks and
every proof.

What was not checked: the crossing reset proof of mutant 0 assumes
init_done's behaviour from the RTL without proving it on the partition; top
95 rests on a case analysis; the read sampling of mutant 93 is a
hazard that RTL simulation cannot show, since the response register would
change while the ring side samples it. The top's scan chains were not
grouped by gate.
