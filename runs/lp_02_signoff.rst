Low-power build, first layouts and sign-off
===========================================

The partition was synthesized from the copy of the RTL with the gating patch
(18,395 cells, 4,280 registers, 61 clock gates; synthesis's estimate met the
period with 3 ps, its latest path from the result stage into an item gate's
enable) and laid out in the released outline in about a minute. The top was
laid out against its views in 2.4 minutes. Both routed with no violation and
no overflow. Flow timing at SS without derating: partition setup +27.2 ps
and hold +15.2 ps, top +90.1 and +19.5 ps. The finished partition netlist is
proved equal to the patched RTL (make lp-lec, eqcheck, 9 s).

Runs LB1 and LT1 signed off these layouts in the main checkout with the
bench as it stood before the gate checks, LB2 and LT2 the same layouts
again with --record after the build's bench patch had added the gate
checkers and a closing round of appends to every run (commit a55a5c4)::

  SIGNOFF FAIL tce_bank_lp (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tce_top_lp (not signed off): 27 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

LB1 and LT1 failed the same checks and the record, for want of their rows.
The figures of LB2 and LT2 equal LB1's and LT1's apart from the sign-off
power, which the closing round moves by less than 0.1 mW.

======================================  ==================  ==================
figure                                  tce_bank_lp         tce_top_lp
======================================  ==================  ==================
setup, SS                               +40.9 ps            +93.9 ps
hold, FF                                +16.4 ps            +19.2 ps
worst enable at its gate, SS            +68.6 ps (items)
sign-off power at TT (goal)             28.31 mW (29.6)     117.91 mW (123.2)
standard cells of the partition         2.27 mW (5.14)
IR drop                                 0.49%               1.03%
placed cells                            23,604              19,507
registers                               4,280               4,029
bench: workload, latency, random        1,700.68, 10,       1,700.68, 10,
                                        1.686               1.686
mutants, all and control                76.7%, 65%          76.7%, pass
======================================  ==================  ==================

The own checks on the same layouts (make lp-flat-timing, lp-scan-shift,
lp-vt-share, lp-check-floorplan, lp-check-power-sources, lp-xcheck,
lp-window-peak, lp-idle-power, lp-gate-checks, lp-window-proof) all passed:
flat setup +35.3 ps (SS) and hold +16.7 ps (FF); chains 0 to 8 of 2,290
flops and chain 9 of 519, the longest 8.4% above the mean; SLVT 0.9%; the
released outline, pins and partition places; the released feed points;
window peak 3; idle 0.73 of 23.02 mW (3.2%).

Power
-----

Workload standard-cell power of all levels, make idle-power's script on each
design's own netlists, parasitics and simulation (make lp-power-table)::

  group              release 1.1    low-power    change
  clock tree           11.02 mW      6.64 mW     -39.8%
  registers            22.02 mW     10.23 mW     -53.5%
  logic                 6.04 mW      6.15 mW      +1.8%
  standard cells       39.08 mW     23.02 mW     -41.1%

The target of 25% below release 1.1 is met by 16 points. Idle power falls
from 0.82 to 0.73 mW. The partition's sign-off power comes down by the
sequential and clock power of its gated registers (3.23 to 1.12 mW and 1.50
to 0.75 mW); the SRAMs' 26.04 mW stay.

Cells
-----

The partition places 2,365 more cells than released: 60 gates, 183 more
clock buffers and 1,964 more hold buffers (3,214 against 1,250). Behind a
gate the registers see the clock up to 25 ps later than the ungated
registers that feed them at FF, and the hold repair pays for it with
buffers on those paths. All levels come to 113,923 cells against the
requirements' 103,000.

Mutants
-------

Both levels miss the bar of 26 caught in the 30 drawn over all modules; the
partition also misses 14 of 20 in control logic. The survivors are of three
kinds:

- Window entries 3 to 19 (partition 7, 27, 28, 107; top 1, 5, 20, 27, 28,
  30). make lp-window-proof proves that at most 3 of the 20 entries are
  valid under the bank's port rules, and the lowest free entry is taken, so
  these entries are never allocated and no bench run can reach them. The
  mutant proof takes every input sequence, including those the ports never
  give, so it keeps them. The released partition has the same entries, but
  its loops over them give one mutant site for all entries, where the
  build's gate for each entry gives each entry sites of its own.
- Loads that the entry's closed gate masks (partition 3 and 94, both also
  in entries 3 to 19, and 106): each
  changes a register's load condition only in cycles in which its gate is
  closed or in reset, so the simulation with gates shows no difference,
  while the mutant proof leaves the clock gates aside.
- Partition 15 needs a write of entry 1's counter to land in the cycle of
  a lookup that misses while entry 1 has another write pending. A directed
  case at the end of the lists run now reaches it (counters in entries 0
  and 1 of bank 2, the missing counter's grant held back by 0 to 7 cycles,
  condition seen in the round held back by 5), and a run of the mutant
  check on the partition alone (--only mutants, after LB2) caught it in the
  lists run, giving 24 of 30. The same change by hand fails the lists run
  with a wrong fetch-and-add result (make lp-gate-checks-bad).
- Partition 18 (the fourth item's raise) is not reached by traffic within
  the port rules: hold stops the grants from the cycle after the first item
  is created, so at most four operations reach the result stage in one
  burst, and a fourth item with a raise of it needs five. Twelve runs and
  a directed attempt (four appends and an add) never raised slot 3. This
  rests on that argument and on simulation, not on a proof.
- The rest (top 0, 95, 97; partition 0, 90, 93, 98, 99) are reachable but
  not reached, or of the kinds that the mutant record of release 1.0 gives.

The partition's best is then 24 of 30 and 13 of 20, and the top's 24 of 30,
short of the bars. The items stand in
signoff/pending, so the build's verdict is SIGNOFF OPEN. The design and the
draw were not changed. A second attempt would have to reach entries 3 to 19
from legal traffic, which the window bound rules out at a depth of 20.

What was not checked: the gate checkers run in the build's own bench runs
(make lp-gate-checks), not in sign-off's, whose bench must not reach inside
the design; netlists carry no checker.
