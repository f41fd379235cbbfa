# Esashi-TCE

Esashi-TCE is the triggered-operation counter engine of an HPC handler NIC.
Handler cores update 2,048 event counters of 40 bits through four request
ports. Each counter owns a list of triggered operations sorted by threshold,
and when an update makes the count reach the head threshold the engine sends
that entry's action to the command engine through one of two fire ports,
exactly once. The design is built in ASAP7 at 850 MHz as a spine top level
(tce_top) that places one hardened bank partition (tce_bank) four times, two
in R0 west of the spine and two mirrored east of it, with 24 SRAMs and
102,856 placed cells in all, as a 1 GHz grade in the same outlines and
pin orders, and as a compact derivative with a hazard window of 8 entries
on narrower outlines.

![tce_top layout](doc/images/tce_top_small.png)

## Targets and results

Figures are from the release run R1 of `make signoff` on commit 9360008
(runs/release_1_0.rst), built in a fresh clone from an empty build folder:
SIGNOFF PASS at both levels, every own check passed, and the figures equal
to those of the sign-off runs B7 and T6 recorded in runs/signoff.csv. Run R2
of `make signoff` on commit f307f99 repeated every one of them.

| target | limit | tce_bank | tce_top | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +59.8 ps | +96.9 ps | sign-off slack |
| hold slack, SS and FF | >= 0 | +18.2 ps (FF) | +19.4 ps (FF) | sign-off slack |
| flat timing, both levels, four placements, port paths judged | >= 0 | | setup +47.7 ps, hold +18.5 ps (FF) | make top-flat-timing |
| sustained workload | >= 1,700 per us | 1,700.68 | 1,700.68 | bench, +test=workload |
| fetch-and-add latency, every port and bank | <= 12 cycles, equal for every bank | 10 | 10 in all 16 pairs | bench, +test=latency; table in doc/integration.rst |
| idle standard-cell power | <= 15% of workload | | 2.1% (0.81 of 38.68 mW) | make idle-power |
| static IR drop per rail | 3%, split 1.0% / 2.0% | 0.25% VDD, 0.53% VSS | 1.14% VDD, 1.10% VSS | sign-off ir |
| SLVT share | <= 35% | | 2.7% | make vt-share (all levels) |
| starting utilization | 53% | 53.1% | | floorplan stage |
| plain channel between partitions | <= 10 um | | 5.13 um | make top-check-floorplan |
| partition outline aspect | 1:1.2 to 1:1.5 | 1.28 (112.752 x 143.910 um) | | flow/frozen/tce_bank.toml |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | sign-off |
| cells as placed | about 103,000 | 21,239 | 17,900 (102,856 all levels) | sign-off placement |
| coverage, lines and branches | >= 90% | 96.2%, 95.5% | 96.8%, 96.2% | sign-off coverage |
| mutants, all and control | >= 85%, 70% | 90.0%, 80% | 86.7%, 90% | sign-off mutants |

Further measurements: the random-traffic rate of release 1.0 is 1.570 updates
a cycle, which the cycle model of the spine repeats cycle by cycle (plan,
section Throughput), and the hazard
window holds at most 2 valid entries in the sustained workload and 3 in
random traffic (`make window-peak`; plan, section Hazard window). Idle
against full-load power with its breakdown, the latency of every port and
bank, the drops and the flat timing of each placement are in the integration
notes (doc/integration.rst).

## 1 GHz grade

The 1 GHz grade is the same product at a core clock of 1.000 ns, built anew
from RTL to GDS at both levels in the released outlines, pin orders,
partition places and channels, so the same footprints and top pins serve
both grades. The partition is rtl/ as released, the spine rtl/
with the slot-allocation patch of release 1.1, and the bench the released
one with the ECO's bench patch at +period_ns=1.0. It is the same flow with
its own constraints (flow/constraints/tce_*_1ghz.sdc), a settings file per
level (flow/*/settings_1ghz.tcl) and build folders build/tce_bank_1ghz and
build/tce_top_1ghz. The plan's section 1 GHz grade derives its budgets, and
the design review's rows R48 to R58 are its review. No
RTL change was needed: the top closed with synthesis aimed 10% below the
period, an LVT clock tree below the trunk and a closure stage that gives late
cells a faster threshold voltage of the same footprint after routing
(runs/grade_01_trial.rst, runs/grade_02_top_closure.rst).

Figures from the sign-off runs GB2 and GT2 (runs/grade_03_signoff.rst), made
with --record in the main checkout at commit 71d1e15's flow and repeated by
the release run R4, and the own checks on the same layouts:

| target | limit | tce_bank_1ghz | tce_top_1ghz | source |
|---|---|---|---|---|
| core clock | 1.000 ns | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +35.0 ps | +18.5 ps | sign-off slack |
| hold slack, FF | >= 0 | +17.4 ps | +18.5 ps | sign-off slack |
| flat timing, both levels, four placements, port paths | >= 0 | | setup +22.5 ps, hold +18.6 ps (FF) | make grade-flat-timing |
| sustained workload | >= 2,000 per us | 2,000 | 2,000 | bench, +test=workload at 1.0 ns |
| fetch-and-add latency | <= 12 cycles, equal for every bank | 10 | 10 in all 16 pairs | bench, +test=latency |
| random updates a cycle | >= 1.68 | 1.686 | 1.686 | bench, +test=random |
| static IR drop | 1.0% / 2.0% | 0.61% | 1.30% | sign-off ir |
| SLVT share | <= 35% | | 2.0% (all levels) | make grade-vt-share |
| idle standard-cell power | <= 15% of workload | | 1.9% (0.87 of 45.40 mW) | make grade-idle-power |
| cells as placed | about 103,000 all levels | 21,264 | 20,661 (105,717 all levels) | sign-off placement, make grade-vt-share |
| scan chains | longest within 10% of the mean | 2,087, 2,087, 102 | chains 0 to 8 2,290 each, chain 9 519; +8.4% | make grade-scan-shift |
| mutants, all and control | >= 85%, 70% | 90.0%, 80% | 93.3%, 90% | sign-off mutants |

The grade's routed top, written by `make tce_top_1ghz-pictures` into
doc/images/1ghz:

![tce_top 1 GHz layout](doc/images/1ghz/tce_top_small.png)

The grade's hand-off is its two finished databases (build/tce_bank_1ghz/finish
and build/tce_top_1ghz/finish) and their views, which `make views` writes into
build/handoff/tce_bank_1ghz and build/handoff/tce_top_1ghz (GDS, LEF, Liberty
at SS, FF and TT, netlist, SPEF, SDC for func and shift).

## Compact derivative

The compact derivative is the 850 MHz block with a hazard window of 8
entries in each partition, the lowest depth that the specification accepts,
laid out from RTL to GDS on a partition outline and die narrowed by what the
removed entries give back. It is not the full-size design: it gives up the
window's headroom above 8 entries, and it places 84,618 cells where the
full-size design places 102,856. The partition is rtl/ with HAZARD_DEPTH 8
(eco/compact/rtl.patch), the spine rtl/ with the slot-allocation patch of
release 1.1, and the bench the released one with the ECO's bench patch and
the derivative's own (eco/compact/tb.patch), at the default period; make
applies them to a copy under build/eco/compact. It is the same flow with a
settings file per level (flow/*/settings_compact.tcl), the 850 MHz
constraints, build folders build/tce_bank_compact and build/tce_top_compact,
and frozen records of its own (flow/frozen/tce_*_compact.toml). The plan's
section Compact derivative derives the outline, die, counts, chains and
drop, and the design review's rows R59 to R70 are its review.

At depth 8 no window can fill: `make window-proof` proves by k-induction on
the derivative's bank that at most 3 entries are valid and that every lookup
finds its entry, under the bank port rules of the specification, and a
limit of 2 fails with a trace. The bench adds a window fill case inside the
lists run, checked against the model, which reaches 3 entries; every one of
the twelve runs peaks at 3 or below (`make compact-window-peak`).

Figures from the sign-off runs CB2 and CT2 (runs/compact_02_signoff.rst),
made with --record in the main checkout at commit 2c52f49's flow and
repeated by the release run R5, and the own checks on the same layouts:

| target | limit | tce_bank_compact | tce_top_compact | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +112.5 ps | +25.7 ps | sign-off slack |
| hold slack, FF | >= 0 | +9.1 ps | +18.0 ps | sign-off slack |
| flat timing, both levels, four placements, port paths | >= 0 | | setup +32.0 ps, hold +19.0 ps (FF) | make compact-flat-timing |
| sustained workload | >= 1,700 per us | 1,700.68 | 1,700.68 | bench, +test=workload |
| fetch-and-add latency | <= 12 cycles, equal for every bank | 10 | 10 in all 16 pairs | bench, +test=latency |
| random updates a cycle | >= 1.68 | 1.686 | 1.686 | bench, +test=random |
| static IR drop | 1.0% / 2.0% | 0.25% VDD, 0.51% VSS | 0.92% VDD, 0.94% VSS | sign-off ir |
| SLVT share | <= 35% | | 4.0% (all levels) | make compact-vt-share |
| idle standard-cell power | <= 15% of workload | | 2.7% (0.83 of 30.95 mW) | make compact-idle-power |
| window peak, every bench run | < 8 entries | 3 | 3 | make compact-window-peak; make window-proof (at most 3, proved) |
| starting utilization | 53% | 53.2% | | floorplan stage |
| outline and area | <= 15,000 / 73,500 um² | 102.384 x 143.910 um, 14,734 um² | 228.960 x 315.900 um, 72,328 um² | sign-off die_area_um2 |
| partition aspect | 1:1.2 to 1:1.5 | 1:1.41 | | flow/frozen/tce_bank_compact.toml |
| plain channel | <= 10 um | | 5.13 um | make compact-check-floorplan |
| cells as placed | <= 33,000 / 30,000 | 16,263 | 19,566 (84,618 all levels) | sign-off placement |
| scan chains | longest within 10% of the mean | 1,458, 1,458, 102 | chains 0 to 7 1,730, chain 8 1,738, chain 9 519; +8.0% | make compact-scan-shift |
| sign-off power, TT | | 29.79 mW | 123.84 mW (whole design) | sign-off power |
| coverage, lines and branches | >= 90% | 96.2%, 95.5% | 96.9%, 96.5% | sign-off coverage |
| mutants, all and control | >= 85%, 70% | 96.7%, 80% | 100%, 90% | sign-off mutants |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | sign-off |

What the derivative saves against the released full-size grade (release
1.0's layouts, runs B7 and T6 and `make idle-power`), from the same scripts
and activity, written by `make compact-savings`:

| figure | released | compact | saved | saved |
|---|---|---|---|---|
| partition cells as placed | 21,239 | 16,263 | 4,976 | 23.4% |
| spine cells as placed | 17,900 | 19,566 | -1,666 | -9.3% |
| all levels cells as placed | 102,856 | 84,618 | 18,238 | 17.7% |
| partition cell area (um²) | 3,228 | 2,416 | 812 | 25.2% |
| spine cell area (um²) | 2,862 | 3,017 | -155 | -5.4% |
| all levels cell area (um²) | 15,772 | 12,681 | 3,092 | 19.6% |
| partition registers | 4,280 | 3,022 | 1,258 | 29.4% |
| spine registers | 3,957 | 4,029 | -72 | -1.8% |
| all levels registers | 21,077 | 16,117 | 4,960 | 23.5% |
| partition area (um²) | 16,226 | 14,734 | 1,492 | 9.2% |
| die area (um²) | 78,879 | 72,328 | 6,551 | 8.3% |
| sign-off power (mW) | 129 | 124 | 5 | 4.2% |
| leakage at TT, all levels (uW) | 3,153 | 3,168 | -15 | -0.5% |
| clock power at sign-off (mW) | 7.79 | 6.03 | 1.76 | 22.6% |
| clock tree buffers, all levels | 1,208 | 939 | 269 | 22.3% |
| workload standard-cell power (mW) | 38.68 | 30.95 | 7.74 | 20.0% |
| idle standard-cell power (mW) | 0.81 | 0.83 | -0.01 | -1.8% |
| workload clock tree power (mW) | 10.95 | 8.48 | 2.47 | 22.6% |

The derivative's routed top and partition, written by
`make tce_top_compact-pictures` and `make tce_bank_compact-pictures` into
doc/images/compact:

![tce_top compact layout](doc/images/compact/tce_top_small.png)

The derivative's hand-off is its two finished databases
(build/tce_bank_compact/finish and build/tce_top_compact/finish) and their
views, which `make views` writes into build/handoff/tce_bank_compact and
build/handoff/tce_top_compact (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift).

The cost-down is in the partitions: 4,976 placed cells and 1,258 registers a
partition, 1,492 um² of outline, and a fifth of the workload's standard-cell
and clock power. The spine of release 1.1 is larger than release 1.0's
(1,666 cells more), and the SRAMs' power, which the window does not touch,
holds the sign-off power to 4.2% less. Leakage is 0.5% higher and idle
standard-cell power 1.8% higher. The derivative has the larger spine and
more LVT and SLVT cells (SLVT 4.0% against 2.7%), and the two causes were
not measured apart.

## Status

Release 1.3 is commit 8bc7f9b (tag v1.3). Run R5 of `make signoff` in a
fresh clone of that commit gave SIGNOFF PASS for all seven configurations
(tce_bank, tce_top, tce_top_eco, tce_bank_1ghz, tce_top_1ghz,
tce_bank_compact and tce_top_compact), passed every own check on the
release 1.0, ECO, 1 GHz and compact layouts, and repeated every recorded
figure, the savings table included (runs/release_1_3.rst). Release 1.3
adds the compact derivative beside the released grades, which stay as
released and come out byte for byte as before. The derivative's hand-off is
its two finished databases and their views; the hand-offs of the 850 MHz
and 1 GHz grades stay those of releases 1.1 and 1.2. The derivative's top
chains are also held balanced in CI on the placed netlists
(ci-scan-compact), added after the release commit. The four-state reset
run's own bench now takes the period of the configuration that it checks,
and the z3 run of the slot proof has a limit that decides it.

Release 1.2 is commit f46a3c9 (tag v1.2). Run R4 of `make signoff` in a
fresh clone of that commit gave SIGNOFF PASS for all five configurations,
passed every own check on the release 1.0, ECO and 1 GHz layouts, and
repeated every recorded figure (runs/release_1_2.rst). The hand-off of the
1 GHz grade is its two finished databases and their views; that of the
850 MHz grade stays release 1.1's.

Release 1.2 adds the 1 GHz grade beside the 850 MHz grade, which stays as
released and repeats its recorded figures (the released builds come out byte
for byte as before). Both grade levels give SIGNOFF PASS (runs GB2 and GT2)
and every own check of the grade passes on their layouts. `make signoff`
now builds and signs off the five configurations tce_bank, tce_top,
tce_top_eco, tce_bank_1ghz and tce_top_1ghz and runs every own check on the
release 1.0, ECO and 1 GHz layouts. The ECO's bench patch, which the ECO and
the grade both run, now checks a grant in the cycle in which a bank's hold
falls (R41) and the exact first contended grants after a core reset (R44),
and the ECO's recorded figures are unchanged by it (runs/eco_05_bench_cases.rst).

Release 1.1 is commit c551185 (tag v1.1): the ECO of the spine's slot
allocation on the routed release 1.0 top, built by a script on the release
database (runs/eco_04_third_attempt.rst). Run R3 of `make signoff` in a
fresh clone of that commit gave SIGNOFF PASS for tce_bank, tce_top and
tce_top_eco, passed every own check on the release 1.0 and the ECO layouts,
and repeated the recorded figures of the ECO's sign-off run E4
(runs/release_1_1.rst). Its rule has a proved wait bound: `make slot-proof`
proves by induction that every queue head is granted within 22 eligible
cycles, whatever the partitions' holds do, and proves on the port ingresses
the queue behaviour that the bound assumes (interface specification,
section Ordering). The ECO's figures, from runs E4 and R3:

| figure | release 1.0 | ECO (release 1.1) | source |
|---|---|---|---|
| random updates a cycle | 1.570 | 1.686 (goal >= 1.68) | sign-off bench |
| setup slack, SS | +96.9 ps | +58.2 ps | sign-off slack |
| hold slack, FF | +19.4 ps | +17.5 ps | sign-off slack |
| flat timing, four placements | setup +47.7 ps, hold +18.5 ps | setup +43.8 ps, hold +18.4 ps | make top-flat-timing, make eco-flat-timing |
| fetch-and-add latency | 10 in all 16 pairs | 10 in all 16 pairs | bench, +test=latency |
| sustained workload | 1,700.68 per us | 1,700.68 per us | bench, +test=workload |
| cells added, removed, resized, moved | | 2,382, 610, 5,296, 281 | sign-off frozen, ECO layout report |
| netlist patch against synthesis growth | | 1,476 added, 610 removed; growth 853 | make eco-patch |
| top placed cells | 17,900 | 19,672 | sign-off placement |
| all levels as placed | 102,856 | 104,628 | placement, both levels |
| largest queue-head wait, bench | | 8 eligible cycles (limit 22) | make slot-wait |
| wait bound | | 22 eligible cycles, proved | make slot-proof |

The hold input of each partition takes part in both allocation rounds, as
in release 1.0, but every pick and accept is a choice in an order formed
from registers, so the hold meets each choice only at its last levels.
Synthesis aims 10% below the period, and its netlist is timed before layout
with the partitions' views (`make eco-synth-timing`). The netlist patch
drives the released grant nets, and the ingress terms formed from them,
from the new logic after SAT proves each match, so that the queues, order
counts and crossbar stay as released. New registers get leaf buffers of
their own (7.3 ps later than the arbiter's released registers on the mean
at SS). The hand-off of release 1.1 is the ECO database
(build/tce_top_eco/finish: tce_top.odb, .def, .v, .spef and .gds, with the
released partition's GDS merged) and its views, which `make eco-views`
writes into build/handoff/tce_top_eco beside those of release 1.0.

Release 1.0 is commit 9360008 (tag v1.0), signed off by run R1. Both
levels give SIGNOFF PASS (tce_bank 27 checks passed,
tce_top 29), and every own check passes: flat timing over both levels with
all four placements and their port paths, the four-state reset run, scan
shift through all ten chains with no SRAM access, SLVT share, idle power,
the window peak and the floorplan rules. signoff/pending lists nothing.

RTL freeze is declared at commit 9f96d24. The frozen outlines are the
partition's 112.752 x 143.910 um and the die's 249.696 x 315.900 um, with
the pin orders and partition places recorded in flow/frozen/, against which
`make bank-check-floorplan` and `make top-check-floorplan` hold the placed
layouts (the plan, section Floorplan). Later changes to rtl/ need a reason
from a report, a review finding or a failing test.

Open points and weaknesses:

- The north and south bands run the full die width for no reason beyond the
  rectangular die, and 5,175 um² of them (6.6% of the die) hold no cell
  (plan, section Floorplan). The outline is frozen.
- In the 850 MHz grade, scan chain 8 holds the spine's 3,842 flops (3,914
  with the ECO) against 2,087 in each partition chain, so a shift takes 1.84
  times the partition chains' length (plan, section Test). The 1 GHz grade,
  laid out anew, balances its nine core chains at 2,290 flops with the same
  scan ports; the released layouts are frozen and keep their chains.
- The ECO's wait bound of 22 eligible cycles is proved, but no run or
  search has reached more than 8, and whether a wait between 9 and 22 can
  occur is not decided. The bench case for a grant in the cycle in which
  hold falls rests on two properties of the RTL that the specification does
  not state (the partition raises hold at 11 fire-queue places, and hold
  falls two cycles after the first fire word leaves), which the bench cannot
  see. The ECO top places 19,672 cells against 17,900, so all levels hold
  104,628 against the planned 103,000, and the 1 GHz grade 105,717
  (sign-off's all_levels_cells figure, 87,074, counts the partitions by
  their synthesized cells).
- The z3 run of the slot proof's ingress task, undecided once at an earlier
  limit of 1,200 s, now has 3,600 s and proved in 957 s (wait task 15 s)
  with eight to ten other jobs running; the z3 target stays outside CI, and
  the Yices proofs that CI runs decide in seconds.
- The 1 GHz grade's top keeps 18.5 ps of setup at sign-off, on the
  partitions' hold into the grant, and needs its closure stage's SLVT swaps
  for it. The four-state reset run's own bench now runs at the period of
  the configuration that it checks (1.000 ns in the grade).
- The compact derivative's window bound is proved under the bank port
  rules, and so rests on the spine granting nothing to a bank from the cycle
  after its hold is high; the slot proof asserts the arbiter's side of that,
  but no proof covers the whole spine, and without the rule a bounded run
  reaches 4 entries. The proof clocks the bank every cycle, and that its
  clock gate changes nothing is proved for the loop, window and list
  manager's state and argued for the registers loaded under a valid bit.
  No bench run reaches more than 3 entries, the directed fill case
  included, so entries 3 to 7 of each window are never taken.
- The compact partition keeps +9.1 ps of hold at FF at sign-off, on its
  scan input into the first flop of chain 0, timed with a zero minimum
  input delay (released partition +18.2 ps); the top's flat timing, where
  the top's scan input drives it, keeps +19.0 ps.
- The compact partition's mutant draws leave five survivors, each of a kind
  that the mutant record already gives with its test and reason: the core
  reset into the ring side of a crossing, the walk-parity counter's top bit,
  the ring node's acknowledge term, a poisoned read with a queued append,
  and the counter loop's busy term (runs/compact_02_signoff.rst).
- The hazard window has 20 entries, the depth that brings the placed count
  nearest the planned size, but no run of the testbench holds more than 3
  of them valid (`make window-peak`): an entry lives about five cycles and a
  bank takes one operation every two, and allocation takes the lowest free
  entry. The 17 entries past the third, about 380 cells each in every
  partition, are therefore not reached by traffic, and mutants in them
  survive (the mutant record in runs/).
- Surviving mutants besides those: the slot arbiter's per-port pointer
  (top), whose order the specification leaves free; the core reset into the
  ring side of a crossing (partition), which no reset of the minimum length
  can tell apart; and in the control draws the walk-parity counter's top
  bit, whose killing run of 32,800 walks was left out of the bench for its
  time, a ring-node sampling instant, a fault case outside the
  specification's injection rule, a clock-gate busy term and an unused
  trigger-memory read. Each has its test and reason in the mutant record.
- The spine grows by 25% in layout (14,341 cells after synthesis, 17,900
  placed), mostly repeaters on its 293 um column and 468 hold buffers on
  port paths with a zero hold budget (the spine growth record in runs/).
- The layout constraints leave scan_en free, so its paths are timed and
  repaired at the core period.
- The random-traffic rate is 1.57 updates a cycle against the queue model's
  1.71, because a bank whose chosen port is taken by another bank in the
  same cycle loses its slot. No target applies. The simulator used by the
  project's own runs gives 0.457 for the mixed phase of that run where the
  sign-off bench gives 0.472.
- The SRAMs are the kit's fakeram views: typical-only timing, estimated
  power and no layout, so every figure through an SRAM, the drops and the
  power are estimates, and no DRC or LVS sees inside the 24 macros.
- The ring nodes are not clock gated. The Murphi models leave out error
  outcomes, SRAM port conflicts, window capacity, multi-cycle walks, resets
  and the ring (doc/model_checking.rst).
- The SRAM chip-enable gate of scan shift is tested on the placed netlists
  only, where the scan shift run counts the accesses of the SRAM models
  (none in 98,328 macro clock edges at the top). The RTL has no chains, and
  the core reset that must follow test mode sweeps the memories.

## Use

The ECO is built by `make eco-sources` (the patched copies under
build/eco/), `make eco-synth`, `make eco-reference`, `make eco-patch`,
`make eco-layout`, `make eco-gds` and `make eco-views`, and checked by
`make eco-check` and the eco-* own checks that `make signoff` runs;
`make model-slot` repeats the traced random runs in the cycle model,
`make slot-wait` runs the wait probe, `make slot-proof` the formal check
of the arbiter's wait bound and of the ingress behaviour that it assumes, and
`make eco-synth-timing` times the ECO's synthesis netlist before layout.

The 1 GHz grade is built by `make tce_bank_1ghz-STAGE` and
`make tce_top_1ghz-STAGE` (synth, floorplan, pdn, place, cts, route, the
top's closure, finish, gds, abstract, views) and signed off alone by
`make signoff-1ghz`, which also runs its own checks (`make grade-flat-timing`,
`grade-scan-shift`, `grade-xcheck`, `grade-vt-share`, `grade-idle-power`,
`grade-window-peak`, `grade-check-floorplan`, `grade-check-power-sources`
and `grade-flat-timing-bad`). `make slot-cases-bad` runs the allocation
cases on changed copies of the arbiter, and `make slot-proof-z3` the slot
proof on z3.

The compact derivative is built by `make tce_bank_compact-STAGE` and
`make tce_top_compact-STAGE` (synth, floorplan, pdn, place, cts, route,
finish, gds, abstract, views) from the patched copy that
`make compact-sources` writes, and signed off alone by
`make signoff-compact`, which also runs its own checks
(`make compact-flat-timing` and its bad cases, `compact-scan-shift`,
`compact-xcheck`, `compact-vt-share`, `compact-idle-power`,
`compact-window-peak`, `compact-window-case-bad`, `compact-check-floorplan`,
`compact-check-power-sources`, `window-proof` and `window-proof-bad`).
`make compact-savings` writes the savings table once the released grade is
signed off too, `make compact-freeze-outline` writes its frozen records, and
`make window-proof-z3` runs the window proof on z3.

The checks of every landing, as CI runs them:

    make ci

The full build of both levels of both grades and the compact derivative
from RTL to GDS and the ECO, the sign-off command on all seven
configurations, in three lanes side by side (850 MHz and ECO, 1 GHz,
compact) that each run their own checks after their sign-off (flat timing,
the four-state reset run, scan shift through every chain, SLVT share, idle
power, the window peak, the floorplan rules and, for the derivative, the
window proof), and then the derivative's savings:

    make signoff

Other targets: `make views` (hand-off views of both levels of both grades
and of the compact derivative in build/handoff), `make model` (the Murphi protocol models, outside CI),
`make window-peak` (the peak number of valid hazard-window entries in the
workload and random runs), `make top-flat-timing-placements`,
`make top-spine-growth`, `make bank-place`, `make top-place` and the other
stages of flow/bank.mk and flow/top.mk.

The project needs the sign-off command `signoff`, which alone decides what is
signed off, and the synthesis, place-and-route, simulation and equivalence
tools named in tools/README.rst, with OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts. The ECO's netlist patch needs the
Python package python-sat, and `make slot-proof` and `make window-proof` need SBY with Yices
(`make slot-proof-z3` and `make window-proof-z3` with Z3).
`make model` also needs the Debian package rumur. build/ may be a link to a cache folder; every result is
rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench, SRAM models with fault injection, kit cell models for own runs |
| model/ | Python reference model with its self-test, cycle model of slot allocation, Murphi models |
| eco/ | ECO patches of the released RTL and bench (slot allocation, compact derivative), their design file and make rules |
| doc/ | plan, interface specification, design review, model checking, integration notes |
| flow/ | constraints by mode, the layout stages of both levels, settings of each grade and the derivative, own layout checks, frozen outlines |
| tools/ | tool make includes, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits, pending items |
| tests/ | own checks (four-state run, scan shift, window peak, slot and window proofs) and their bad cases |
| scripts/ | SLVT share and idle power |
| runs/ | run table and records |
