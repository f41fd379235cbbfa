Esashi-TCE releases
===================

Esashi-TCE is released as configurations of the sign-off command, a
partition (tce_bank) and a top level (tce_top) for each grade of the block,
and a top level alone for the ECO of the slot allocation. A release is a
tagged commit. Its release run is ``make signoff`` in a fresh clone of that
commit with an empty build folder, which builds every configuration from RTL
to GDS, signs each one off, runs the project's own checks on the layouts and
compares every figure with runs/signoff.csv. A release is accepted when
every configuration gives SIGNOFF PASS, every own check passes and every
recorded figure is repeated, so each release run also rebuilds the
configurations of the earlier releases exactly.
Release 1.4 is the one exception. It is cut with its two configurations
open on a mutant bar that no legal input can meet, with the cause given, as
the requirements allow for a miss, and it is not signed off.

Every figure below names the run that made it, and the run table in runs/
gives the record of each run. The targets and results of release 1.0 and
the table of releases with their tags, runs and hand-off folders are given
in the README, sections Targets and results and Releases.

Release 1.0
-----------

Release 1.0 is the 850 MHz block, configurations tce_bank and tce_top, at
commit 9360008 (tag v1.0). Run R1 of ``make signoff`` in a fresh clone of
that commit gave SIGNOFF PASS at both levels (tce_bank 27 checks passed,
tce_top 29), and every own check passed. These are flat timing over both
levels with all four placements and their port paths, the four-state reset
run, scan shift through all ten chains with no SRAM access, SLVT share, idle
power, the window peak and the floorplan rules. No row was left in
signoff/pending. The figures equal those of the sign-off runs B7 and T6, and
run R2 of ``make signoff`` on commit f307f99 repeated every one of them.

``make views`` writes the hand-off views of both levels into
build/handoff/tce_bank and build/handoff/tce_top. From release 1.1 on, the
850 MHz top is handed off as the ECO database, which contains this
partition.

RTL freeze
~~~~~~~~~~

RTL freeze is declared at commit 9f96d24. The frozen outlines are the
partition's 112.752 x 143.910 um and the die's 249.696 x 315.900 um. The pin
orders and partition places are recorded in flow/frozen/, and
``make bank-check-floorplan`` and ``make top-check-floorplan`` hold the
placed layouts to these records (plan, section Floorplan). Later changes to
rtl/ need a reason from a report, a review finding or a failing test.

Open points
~~~~~~~~~~~

- The north and south bands run the full die width for no reason beyond the
  rectangular die, and 5,175 um² of them (6.6% of the die) hold no cell
  (plan, section Floorplan). The outline is frozen.
- Scan chain 8 holds the spine's 3,842 flops (3,914 with the ECO) against
  2,087 in each partition chain, so a shift takes 1.84 times the partition
  chains' length (plan, section Test). The released layouts are frozen and
  keep their chains. The 1 GHz grade, laid out anew, balances its nine core
  chains at 2,290 flops with the same scan ports.
- The hazard window has 20 entries, the depth that brings the placed count
  nearest the planned size, but no run of the testbench holds more than 3
  of them valid (``make window-peak``). An entry lives about five cycles, a
  bank takes one operation every two, and allocation takes the lowest free
  entry. The 17 entries past the third, about 380 cells each in every
  partition, are therefore not reached by traffic, and mutants in them
  survive (the mutant record in runs/).
- Other surviving mutants are the slot arbiter's per-port pointer (top),
  whose order the specification leaves free, and the core reset into the
  ring side of a crossing (partition), which no reset of the minimum length
  can tell apart. In the control draws they are the walk-parity counter's
  top bit, whose killing run of 32,800 walks was left out of the bench for
  its time, a ring-node sampling instant, a fault case outside the
  specification's injection rule, a clock-gate busy term and an unused
  trigger-memory read. Each has its test and reason in the mutant record.
- The spine grows by 25% in layout (14,341 cells after synthesis, 17,900
  placed), mostly repeaters on its 293 um column and 468 hold buffers on
  port paths with a zero hold budget (the spine growth record in runs/).
- The layout constraints leave scan_en free, so its paths are timed and
  repaired at the core period.
- The random-traffic rate is 1.57 updates a cycle against the queue model's
  1.71, because a bank whose chosen port is taken by another bank in the
  same cycle loses its slot. No target applies. For the mixed phase of that
  run the simulator of the project's own runs gives 0.457 where the
  sign-off bench gives 0.472.
- The SRAMs are the kit's fakeram views, with typical-only timing,
  estimated power and no layout. Every figure through an SRAM, the drops and
  the power are therefore estimates, and no DRC or LVS sees inside the 24
  macros.
- The ring nodes are not clock gated.
- The Murphi models leave out error outcomes, SRAM port conflicts, window
  capacity, multi-cycle walks, resets and the ring (see the document Model
  checking).
- The SRAM chip-enable gate of scan shift is tested on the placed netlists
  only, where the scan shift run counts the accesses of the SRAM models
  (none in 98,328 macro clock edges at the top). The RTL has no chains, and
  the core reset that must follow test mode sweeps the memories.

Release 1.1, slot allocation ECO
--------------------------------

Release 1.1 is the ECO of the spine's slot allocation on the routed release
1.0 top, configuration tce_top_eco, built by a script on the release
database (the record of the third ECO attempt in runs/). It is commit
c551185 (tag v1.1). Run R3 of ``make signoff`` in a fresh clone of that
commit gave SIGNOFF PASS for tce_bank, tce_top and tce_top_eco, passed every
own check on the release 1.0 and ECO layouts, and repeated the recorded
figures of the ECO's sign-off run E4.

The new rule has a proved wait bound. ``make slot-proof`` proves by
induction that every queue head is granted within 22 eligible cycles,
whatever the partitions' holds do. It also proves, on the port ingresses,
the queue behaviour that the bound assumes (interface specification,
section Ordering).

Figures from runs E4 and R3, beside those of release 1.0:

======================================  =============================  ==============================  ============================
figure                                  release 1.0                    ECO (release 1.1)               source
======================================  =============================  ==============================  ============================
random updates a cycle                  1.570                          1.686 (goal >= 1.68)            sign-off bench
setup slack, SS                         +96.9 ps                       +58.2 ps                        sign-off slack
hold slack, FF                          +19.4 ps                       +17.5 ps                        sign-off slack
flat timing, four placements            setup +47.7 ps, hold +18.5 ps  setup +43.8 ps, hold +18.4 ps   make top-flat-timing, make
                                                                                                       eco-flat-timing
fetch-and-add latency                   10 in all 16 pairs             10 in all 16 pairs              bench, +test=latency
sustained workload                      1,700.68 per us                1,700.68 per us                 bench, +test=workload
cells added, removed, resized, moved                                   2,382, 610, 5,296, 281          sign-off frozen, ECO layout
                                                                                                       report
netlist patch against synthesis growth                                 1,476 added, 610 removed;       make eco-patch
                                                                       growth 853
top placed cells                        17,900                         19,672                          sign-off placement
all levels as placed                    102,856                        104,628                         placement, both levels
largest queue-head wait, bench                                         8 eligible cycles (limit 22)    make slot-wait
wait bound                                                             22 eligible cycles, proved      make slot-proof
======================================  =============================  ==============================  ============================

The hold input of each partition takes part in both allocation rounds, as
in release 1.0, but every pick and accept is a choice in an order formed
from registers, so the hold meets each choice only at its last levels.
Synthesis aims 10% below the period, and its netlist is timed before layout
with the partitions' views (``make eco-synth-timing``). The netlist patch
drives the released grant nets, and the ingress terms formed from them, from
the new logic after SAT proves each match. The queues, order counts and
crossbar therefore stay as released. New registers get leaf buffers of their
own, which are 7.3 ps later than the arbiter's released registers on the
mean at SS.

Release 1.2 extended the ECO's bench patch, which the ECO and the 1 GHz
grade both run. It now checks a grant in the cycle in which a bank's hold
falls (design review, R41) and the exact first contended grants after a
core reset (R44). The ECO's recorded figures are unchanged by it (the record
of the ECO bench cases in runs/).

The hand-off of release 1.1 is the ECO database in build/tce_top_eco/finish
(tce_top.odb, .def, .v, .spef and .gds, with the released partition's GDS
merged) and its views, which ``make eco-views`` writes into
build/handoff/tce_top_eco beside those of release 1.0. It remains the
hand-off of the 850 MHz grade.

The ECO is built from the patched copies that ``make eco-sources`` writes
under build/eco/, through the steps that the README lists in its section
Use. It is checked by ``make eco-check`` and by the eco-* own checks that
``make signoff`` runs. ``make model-slot`` repeats the traced random runs in the cycle model,
``make slot-wait`` runs the wait probe, and ``make slot-proof`` is the
formal check of the arbiter's wait bound and of the ingress behaviour that
it assumes. ``make slot-cases-bad`` runs the allocation cases on changed
copies of the arbiter, and ``make slot-proof-z3`` runs the slot proof on z3.

Open points
~~~~~~~~~~~

- The wait bound of 22 eligible cycles is proved, but no run or search has
  reached more than 8, and whether a wait between 9 and 22 can occur is not
  decided.
- The bench case for a grant in the cycle in which hold falls rests on two
  properties of the RTL that the specification does not state and the bench
  cannot see. The partition raises hold at 11 fire-queue places, and hold
  falls two cycles after the first fire word leaves.
- The ECO top places 19,672 cells against 17,900, so all levels hold
  104,628 against the planned 103,000, and the 1 GHz grade 105,717. The
  sign-off figure all_levels_cells (87,074) counts the partitions by their
  synthesized cells.
- The z3 run of the slot proof's ingress task was undecided once at an
  earlier limit of 1,200 s. It now has 3,600 s and proved in 957 s (wait
  task 15 s) with eight to ten other jobs running. The z3 target stays
  outside CI, and the Yices proofs that CI runs decide in seconds.

Release 1.2, 1 GHz grade
------------------------

The 1 GHz grade is the same product at a core clock of 1.000 ns, built anew
from RTL to GDS at both levels in the released outlines, pin orders,
partition places and channels, so the same footprints and top pins serve
both grades. Its configurations are tce_bank_1ghz and tce_top_1ghz. The
partition is rtl/ as released, the spine is rtl/ with the slot-allocation
patch of release 1.1, and the bench is the released one with the ECO's bench
patch at +period_ns=1.0. The grade uses the same flow with its own
constraints (``flow/constraints/tce_*_1ghz.sdc``), a settings file per
level (``flow/*/settings_1ghz.tcl``) and the build folders
build/tce_bank_1ghz and build/tce_top_1ghz. Its budgets are derived in the
plan, section 1 GHz grade, and the design review's rows R48 to R58 are its
review.

No RTL change was needed. The top closed with synthesis aimed 10% below the
period, an LVT clock tree below the trunk and a closure stage that gives
late cells a faster threshold voltage of the same footprint after routing
(the grade's trial and top closure records in runs/).

Release 1.2 is commit f46a3c9 (tag v1.2). Run R4 of ``make signoff`` in a
fresh clone of that commit gave SIGNOFF PASS for all five configurations
(tce_bank, tce_top, tce_top_eco, tce_bank_1ghz and tce_top_1ghz), passed
every own check on the release 1.0, ECO and 1 GHz layouts, and repeated
every recorded figure. The 850 MHz grade stays as released, and its builds
come out byte for byte as before.

The figures below are from the grade's sign-off runs GB2 and GT2, made with
--record in the main checkout at commit 71d1e15's flow and repeated by the
release run R4, and from the own checks on the same layouts. Flat timing
covers both levels with all four placements and their port paths.

=====================================  ======================  =================  ==============================  ========================
target                                 limit                   tce_bank_1ghz      tce_top_1ghz                    source
=====================================  ======================  =================  ==============================  ========================
core clock                             1.000 ns                met                met                             sign-off slack
setup slack, SS with 5% OCV and 35 ps  >= 0                    +35.0 ps           +18.5 ps                        sign-off slack
hold slack, FF                         >= 0                    +17.4 ps           +18.5 ps                        sign-off slack
flat timing                            >= 0                                       setup +22.5 ps, hold +18.6 ps   make grade-flat-timing
                                                                                  (FF)
sustained workload                     >= 2,000 per us         2,000              2,000                           bench, +test=workload at
                                                                                                                  1.0 ns
fetch-and-add latency                  <= 12 cycles, equal     10                 10 in all 16 pairs              bench, +test=latency
                                       for every bank
random updates a cycle                 >= 1.68                 1.686              1.686                           bench, +test=random
static IR drop                         1.0% / 2.0%             0.61%              1.30%                           sign-off ir
SLVT share                             <= 35%                                     2.0% (all levels)               make grade-vt-share
idle standard-cell power               <= 15% of workload                         1.9% (0.87 of 45.40 mW)         make grade-idle-power
cells as placed                        about 103,000 all       21,264             20,661 (105,717 all levels)     sign-off placement, make
                                       levels                                                                     grade-vt-share
scan chains                            longest within 10% of   2,087, 2,087, 102  chains 0 to 8 2,290 each,       make grade-scan-shift
                                       the mean                                   chain 9 519; +8.4%
mutants, all and control               >= 85%, 70%             90.0%, 80%         93.3%, 90%                      sign-off mutants
=====================================  ======================  =================  ==============================  ========================

The grade's routed top is written by ``make tce_top_1ghz-pictures`` into
doc/images/1ghz.

.. image:: images/1ghz/tce_top_small.png
   :alt: tce_top 1 GHz layout

The grade's hand-off is its two finished databases
(build/tce_bank_1ghz/finish and build/tce_top_1ghz/finish) and their views,
which ``make views`` writes into build/handoff/tce_bank_1ghz and
build/handoff/tce_top_1ghz (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift).

The levels are built by ``make tce_bank_1ghz-STAGE`` and
``make tce_top_1ghz-STAGE`` (synth, floorplan, pdn, place, cts, route, the
top's closure, finish, gds, abstract, views). ``make signoff-1ghz`` signs
the grade off alone and then runs its own checks, which are
grade-flat-timing, grade-scan-shift, grade-xcheck, grade-vt-share,
grade-idle-power, grade-window-peak, grade-check-floorplan,
grade-check-power-sources and grade-flat-timing-bad.

Open points
~~~~~~~~~~~

- The top keeps 18.5 ps of setup at sign-off, on the partitions' hold into
  the grant, and needs its closure stage's SLVT swaps for it.

Release 1.3, compact derivative
-------------------------------

The compact derivative is the 850 MHz block with a hazard window of 8
entries in each partition, the lowest depth that the specification accepts,
laid out from RTL to GDS on a partition outline and die narrowed by what the
removed entries give back. Its configurations are tce_bank_compact and
tce_top_compact. It is not the full-size design. It gives up the window's
headroom above 8 entries, and it places 84,618 cells where the full-size
design places 102,856.

The partition is rtl/ with HAZARD_DEPTH 8 (eco/compact/rtl.patch), the
spine is rtl/ with the slot-allocation patch of release 1.1, and the bench
is the released one with the ECO's bench patch and the derivative's own
(eco/compact/tb.patch), at the default period. Make applies the patches to a
copy under build/eco/compact. The derivative uses the same flow with a
settings file per level (``flow/*/settings_compact.tcl``), the 850 MHz
constraints, the build folders build/tce_bank_compact and
build/tce_top_compact, and frozen records of its own
(``flow/frozen/tce_*_compact.toml``). The plan, section Compact derivative,
derives the outline, die, counts, chains and drop, and the design review's
rows R59 to R70 are its review.

At depth 8 no window can fill. ``make window-proof`` proves by k-induction
on the derivative's bank that at most 3 entries are valid and that every
lookup finds its entry, under the bank port rules of the specification, and
a limit of 2 fails with a trace. The bench adds a window fill case inside
the lists run, checked against the model, which reaches 3 entries. Every
one of the twelve runs peaks at 3 or below (``make compact-window-peak``).

Release 1.3 is commit 8bc7f9b (tag v1.3). Run R5 of ``make signoff`` in a
fresh clone of that commit gave SIGNOFF PASS for all seven configurations
(tce_bank, tce_top, tce_top_eco, tce_bank_1ghz, tce_top_1ghz,
tce_bank_compact and tce_top_compact), passed every own check on the
release 1.0, ECO, 1 GHz and compact layouts, and repeated every recorded
figure, the savings table included. The released grades stay as released
and come out byte for byte as before. In the same release the four-state
reset run's own bench takes the period of the configuration that it checks
(1.000 ns in the 1 GHz grade), and the z3 run of the slot proof has a limit
that decides it. The derivative's top chains are also held balanced in CI
on the placed netlists (ci-scan-compact), a check added after the release
commit.

The figures below are from the sign-off runs CB2 and CT2, made with
--record in the main checkout at commit 2c52f49's flow and repeated by the
release run R5, and from the own checks on the same layouts:

=====================================  ======================  ====================  ==============================  ==================================
target                                 limit                   tce_bank_compact      tce_top_compact                 source
=====================================  ======================  ====================  ==============================  ==================================
core clock                             1.176 ns (850 MHz)      met                   met                             sign-off slack
setup slack, SS with 5% OCV and 35 ps  >= 0                    +112.5 ps             +25.7 ps                        sign-off slack
hold slack, FF                         >= 0                    +9.1 ps               +18.0 ps                        sign-off slack
flat timing                            >= 0                                          setup +32.0 ps, hold +19.0 ps   make compact-flat-timing
                                                                                     (FF)
sustained workload                     >= 1,700 per us         1,700.68              1,700.68                        bench, +test=workload
fetch-and-add latency                  <= 12 cycles, equal     10                    10 in all 16 pairs              bench, +test=latency
                                       for every bank
random updates a cycle                 >= 1.68                 1.686                 1.686                           bench, +test=random
static IR drop                         1.0% / 2.0%             0.25% VDD, 0.51% VSS  0.92% VDD, 0.94% VSS            sign-off ir
SLVT share                             <= 35%                                        4.0% (all levels)               make compact-vt-share
idle standard-cell power               <= 15% of workload                            2.7% (0.83 of 30.95 mW)         make compact-idle-power
window peak, every bench run           < 8 entries             3                     3                               make compact-window-peak; make
                                                                                                                     window-proof (at most 3, proved)
starting utilization                   53%                     53.2%                                                 floorplan stage
outline and area                       <= 15,000 / 73,500 um²  102.384 x 143.910     228.960 x 315.900 um, 72,328    sign-off die_area_um2
                                                               um, 14,734 um²        um²
partition aspect                       1:1.2 to 1:1.5          1:1.41                                                flow/frozen/tce_bank_compact.toml
plain channel                          <= 10 um                                      5.13 um                         make compact-check-floorplan
cells as placed                        <= 33,000 / 30,000      16,263                19,566 (84,618 all levels)      sign-off placement
scan chains                            longest within 10% of   1,458, 1,458, 102     chains 0 to 7 1,730, chain 8    make compact-scan-shift
                                       the mean                                      1,738, chain 9 519; +8.0%
sign-off power, TT                                             29.79 mW              123.84 mW (whole design)        sign-off power
coverage, lines and branches           >= 90%                  96.2%, 95.5%          96.9%, 96.5%                    sign-off coverage
mutants, all and control               >= 85%, 70%             96.7%, 80%            100%, 90%                       sign-off mutants
DRC, LVS, routing                      clean                   0, pass, 0            0, pass, 0                      sign-off
=====================================  ======================  ====================  ==============================  ==================================

Savings
~~~~~~~

The derivative's savings against the released full-size grade are measured
on release 1.0's layouts (runs B7 and T6 and ``make idle-power``) with the
same scripts and activity. ``make compact-savings`` writes the table.

=================================  ==========  ==========  ==========  ======
figure                               released     compact       saved   saved
=================================  ==========  ==========  ==========  ======
partition cells as placed              21,239      16,263       4,976   23.4%
spine cells as placed                  17,900      19,566      -1,666   -9.3%
all levels cells as placed            102,856      84,618      18,238   17.7%
partition cell area (um²)               3,228       2,416         812   25.2%
spine cell area (um²)                   2,862       3,017        -155   -5.4%
all levels cell area (um²)             15,772      12,681       3,092   19.6%
partition registers                     4,280       3,022       1,258   29.4%
spine registers                         3,957       4,029         -72   -1.8%
all levels registers                   21,077      16,117       4,960   23.5%
partition area (um²)                   16,226      14,734       1,492    9.2%
die area (um²)                         78,879      72,328       6,551    8.3%
sign-off power (mW)                       129         124           5    4.2%
leakage at TT, all levels (uW)          3,153       3,168         -15   -0.5%
clock power at sign-off (mW)             7.79        6.03        1.76   22.6%
clock tree buffers, all levels          1,208         939         269   22.3%
workload standard-cell power (mW)       38.68       30.95        7.74   20.0%
idle standard-cell power (mW)            0.81        0.83       -0.01   -1.8%
workload clock tree power (mW)          10.95        8.48        2.47   22.6%
=================================  ==========  ==========  ==========  ======

The cost-down is in the partitions, with 4,976 placed cells and 1,258
registers a partition, 1,492 um² of outline, and a fifth of the workload's
standard-cell and clock power. The spine of release 1.1 is larger than
release 1.0's (1,666 cells more), and the SRAMs' power, which the window
does not touch, holds the sign-off power to 4.2% less.

The derivative's routed top and partition are written by
``make tce_top_compact-pictures`` and ``make tce_bank_compact-pictures``
into doc/images/compact.

.. image:: images/compact/tce_top_small.png
   :alt: tce_top compact layout

The derivative's hand-off is its two finished databases
(build/tce_bank_compact/finish and build/tce_top_compact/finish) and their
views, which ``make views`` writes into build/handoff/tce_bank_compact and
build/handoff/tce_top_compact (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift).

The levels are built by ``make tce_bank_compact-STAGE`` and
``make tce_top_compact-STAGE`` (synth, floorplan, pdn, place, cts, route,
finish, gds, abstract, views) from the patched copy that
``make compact-sources`` writes. ``make signoff-compact`` signs the
derivative off alone and then runs its own checks, which are
compact-flat-timing and its bad cases, compact-scan-shift, compact-xcheck,
compact-vt-share, compact-idle-power, compact-window-peak,
compact-window-case-bad, compact-check-floorplan,
compact-check-power-sources, window-proof and window-proof-bad.
``make compact-savings`` writes the savings table once the released grade
is signed off too, ``make compact-freeze-outline`` writes the frozen
records, and ``make window-proof-z3`` runs the window proof on z3.

Open points
~~~~~~~~~~~

- The window bound is proved under the bank port rules, and so rests on
  the spine granting nothing to a bank from the cycle after its hold is
  high. The slot proof asserts the arbiter's side of that, but no proof
  covers the whole spine, and without the rule a bounded run reaches 4
  entries.
- The window proof clocks the bank every cycle. That its clock gate changes
  nothing is proved for the loop, window and list manager's state and only
  argued for the registers loaded under a valid bit.
- No bench run reaches more than 3 entries, the directed fill case
  included, so entries 3 to 7 of each window are never taken.
- The partition keeps +9.1 ps of hold at FF at sign-off, on its scan input
  into the first flop of chain 0, timed with a zero minimum input delay
  (released partition +18.2 ps). The top's flat timing, where the top's
  scan input drives it, keeps +19.0 ps.
- The partition's mutant draws leave five survivors, each of a kind that
  the mutant record already gives with its test and reason (the
  derivative's sign-off record in runs/). They are the core reset into the
  ring side of a crossing, the walk-parity counter's top bit, the ring
  node's acknowledge term, a poisoned read with a queued append, and the
  counter loop's busy term.
- Leakage is 0.5% higher and idle standard-cell power 1.8% higher than in
  release 1.0. The derivative has the larger spine and more LVT and SLVT
  cells (SLVT 4.0% against 2.7%), and the two causes were not measured
  apart.

Low-power build
---------------

The low-power build is the 850 MHz block with register clock gates below
each partition's root gate, laid out from RTL to GDS in the released
outlines, partition places, die and pin orders, so that its partition
abstract and top pins replace the released ones one for one. Its
configurations are tce_bank_lp and tce_top_lp. It keeps the window at 20
entries and every target of the 850 MHz grade, with goals on sign-off power
of at most 29.6 mW for the partition and 123.2 mW for the whole design, and
the project's own target of a workload standard-cell power at least 25%
below release 1.1's.

The partition is rtl/ with the gating patch (eco/lp/rtl.patch): 60 gates
behind the clock-gate wrapper, one for each window entry's counter word, one
for each entry's pending count and index, one for each fire-queue entry and
one for each list-manager item, each enabled by its registers' load
conditions and held open in reset and test mode. They hold 2,844 of the
4,280 registers of a partition (66.4%). The spine is rtl/ with the
slot-allocation patch of release 1.1, and the bench the released one with
the ECO's bench patch and the build's own (eco/lp/tb.patch), whose checkers
judge every gate in every cycle of the twelve runs (``make
lp-gate-checks``), and whose random run goes in the scan capture state,
with every gate held open. The build uses the same flow with a settings
file per level (``flow/*/settings_lp.tcl``) and the build folders
build/tce_bank_lp and build/tce_top_lp. Its top chains are balanced as the
1 GHz grade's, and the partition's chains keep each gate's flops together. The
plan, section Low-power build, gives the groups, enables, rules, tree and
power, the trial record LP1 the released design's power by register group,
and the design review's rows R71 to R81 its review.

Release 1.4 is this build, tagged v1.4 on commit 2988ae5, and it is not
signed off. Runs LB3 and LT5 (``--record`` in the main checkout) and
release run R8 in a fresh clone of 2988ae5 give SIGNOFF OPEN at both
levels, with every check passed but the mutant bar over all modules, which
both levels miss at 24 of 30 against 26; the control draws pass (16 and 18
of 20), and the top's levels check follows the partition. Every survivor
that legal traffic can reach is caught, and each one left is shown
unreachable or without effect at the ports:

- window entries 3 to 19 (partition 3, 7, 27, 28, 94, 107; top 1, 5, 20,
  27, 28, 30), never allocated, since at most 3 of the 20 entries are valid
  under the bank's port rules (``make lp-window-proof``),
- the fourth list item's raise (partition 18), which no port operation
  reaches (``make lp-raise-proof``),
- the core reset dropped from the ring half of the register crossing
  (partition 0), which changes no port while init_done falls with a core
  reset (``make lp-crossing-reset-proof``),
- busy stuck at 1 (partition 99, top 97), which changes only the root
  gate's enable (``make lp-idle-gate-proof``),
- the core access repeated while acknowledge is high (partition 93), whose
  read value stays inside the service window that the specification
  leaves open, and an extra trigger memory read that no output uses (top
  95).

The items stand in signoff/pending with these figures and causes. The
signed-off 850 MHz hand-off stays release 1.1's. The second attempt's run
record gives each survivor's verdict and evidence and the hold-buffer fix.

=====================================  ======================  ====================  ==============================  ==================================
target                                 limit                   tce_bank_lp           tce_top_lp                      source
=====================================  ======================  ====================  ==============================  ==================================
core clock                             1.176 ns (850 MHz)      met                   met                             sign-off slack
setup slack, SS with 5% OCV and 35 ps  >= 0                    +46.6 ps              +86.4 ps                        sign-off slack
hold slack, FF                         >= 0                    +17.7 ps              +8.2 ps                         sign-off slack
flat timing                            >= 0                                          setup +34.8 ps, hold +9.6 ps    make lp-flat-timing
                                                                                     (FF)
sign-off power at TT                   29.6 / 123.2 mW         28.34 mW              118.02 mW                       sign-off power
workload standard-cell power           >= 25% below 1.1        n/a                   23.27 mW, 40.4% below 39.08     make lp-power-table
idle standard-cell power               <= 15% of workload                            3.2% (0.74 of 23.27 mW)         make lp-idle-power
sustained workload                     >= 1,700 per us         1,700.68              1,700.68                        bench, +test=workload
fetch-and-add latency                  <= 12 cycles, equal     10                    10 in all 16 pairs              bench, +test=latency
                                       for every bank
random updates a cycle                 >= 1.68                 1.686                 1.686                           bench, +test=random
static IR drop                         1.0% / 2.0%             0.68%                 1.03%                           sign-off ir
SLVT share                             <= 35%                                        1.4%                            make lp-vt-share
window peak                            below 20                3                     3                               make lp-window-peak
cells as placed                                                21,563                20,748 (107,000 all levels)     sign-off placement
hold buffers                                                   974 (released 1,208)                                  finished DEF
clock gates                                                    61                    252 all levels                  make lp-power-table
scan chains                            longest <= 10% over                           2,290 (0 to 8), 519 (9),        make lp-scan-shift
                                       the mean                                      +8.4% over the mean
coverage, lines and branches           >= 90%                  96.7%, 96.2%          97.2%, 97.0%                    sign-off coverage
mutants, all and control               >= 85%, 70%             80.0%, 80%            80.0%, 90%                      sign-off mutants (open)
=====================================  ======================  ====================  ==============================  ==================================

Power against releases 1.0 and 1.1, from the same scripts and activity
(``make lp-power-table`` in release run R8):

==========================================  ==========  ==========  ==========
figure                                             1.0         1.1   low-power
==========================================  ==========  ==========  ==========
sign-off power, partition (mW)                   31.19       31.19       28.34
sign-off power, whole design (mW)               129.34      129.51      118.02
workload clock tree (mW)                         10.95       11.02        6.85
workload registers (mW)                          21.94       22.02       10.19
workload logic (mW)                               5.80        6.04        6.23
workload standard cells (mW)                     38.68       39.08       23.27
idle standard cells (mW)                          0.81        0.82        0.74
leakage at TT, all levels (uW)                   3,153       3,158       3,146
cells as placed, all levels                    102,856     104,628     107,000
clock gates, all levels                             12          12         252
registers behind a gate below the root (%)           0           0        66.5
clock tree buffers, all levels                   1,208       1,208       1,820
==========================================  ==========  ==========  ==========

Runs LB2 and LT2 of the first layouts (commit a55a5c4) and release run R6
on commit 7ef3aa5 had left the build open on the same bar, at 24 and 23 of
30 and 13 of 20 in the partition's control draw, with 3,172 hold buffers a
partition and 113,923 cells all levels.

Open points
~~~~~~~~~~~

- The mutant bar over all modules is missed at both levels, at 24 of 30.
  Window entries 3 to 19 are never allocated, so their per-entry gates and
  registers carry survivors that no bench run can reach; the fourth item's
  raise is unreachable too, and the crossing reset changes no port.
- The crossing reset proof assumes that init_done falls by the second clk
  edge of a core reset and rises only well after it, as the RTL has it,
  without a proof on the partition. Top survivor 95 rests on a
  differential simulation (make lp-survivor95-sim: 4,065,540 cycles over 20
  seeds, 3,361,267 extra trigger reads, no output difference), not a
  proof, of one partition.
- Partition survivor 93 reloads the response register while acknowledge is
  high, when the ring side may sample it (make lp-survivor93-trace: 123,974
  such loads over 20 seeds). Its ring outputs equal the build's while the
  core registers hold still, but with port traffic during reads 540 of
  5,228 reads return a later value of the register, one that it held
  inside the frame's service window. The verdict rests on the
  specification giving no rule on when a node samples a core register, and
  no check judges the reload's timing against the ring side's edge.
- The gate checkers run in the build's own bench runs only, since the
  sign-off bench must not reach inside the design, and the capture run is
  judged by the bench's own checks alone.
- The top's hold slack is +8.2 ps at FF (flat +9.6 ps) against LT2's
  +19.2, on a spine shift hop between the two fire-port gates' subtrees;
  the top's chains are not grouped by gate, and the top places 20,748
  cells against LT2's 19,507.
- The partition's setup slack is +46.6 ps against the released +59.8, and
  the flat setup +34.8 ps against +43.8. The partition places 324 more
  cells than released: 285 more from synthesis, the gates and their
  enables among them, and 148 more clock buffers, against 234 fewer hold
  buffers.
- The counter-loop stages, the intake register and the spine's port queues
  stay ungated; the trial gives the spine's queues 3.7 mW at a 6% load duty.

Release 1.5, spare-cell base and metal-only ECO
-----------------------------------------------

The spare-cell base is the release 1.1 design, laid out anew at both levels
in the released outlines, pin orders, partition places and feed points
with spare cells for metal-only changes, and its configurations are
tce_bank_spare and tce_top_spare. It uses release 1.1's own synthesis
netlists and the same flow with a settings file for each level
(``flow/*/settings_spare.tcl``), and keeps every limit of the 850 MHz
grade, die areas included. The partition holds 23 clusters of 16 spares
and a tie cell on an 18 um grid over its cell area, and the spine 13 along
its column, out of the memory and partition halos, the pin bands and the
middle channel. The base's top chains are balanced as the 1 GHz grade's,
which closes the open point of the 850 MHz grade's long chain 8. The plan,
section Spare cells and metal-only change, derives the mix, count and pitch,
and the design review's rows R82 to R95 are its review.

The metal-only ECO (tce_bank_metal_eco and tce_top_metal_eco) lets a ring
write clear the bank's seven event counters and the spine's credit
overflow flags (interface specification, section Clearing writes). It is
an RTL patch on release 1.1 (eco/metal_eco/rtl.patch) with a bench patch of
its own, proved equal by sign-off's equiv and rtl checks to the routed ECO
netlists that the ECO stage (``flow/metal_eco``) makes on the routed base
with spares and wires alone: no cell is placed, moved, resized or removed,
and no layer above M4 gains a shape. The partition's frozen table holds M6
and V5 besides the base layers, placement, pins, pin order, outline, ports
and clock tree; the top's the same items without held layers, since the
two fire-gate enables that lose a pin ran up to M7. The run records of the
base and the ECO give every figure before and after.

Release 1.5 is tagged v1.5 on commit 585b3c4. Runs SB1, ST1, MB1 and MT1
(``--record`` in the main checkout) and release run R9 in a fresh clone of
585b3c4 (153 minutes) give SIGNOFF PASS for all four configurations, R9
with every recorded figure repeated, all thirteen finished layouts equal to
the main checkout's byte for byte, and every own check of every lane
passed. The 850 MHz grade is handed off from this release as the metal
ECO's top with its partition and views (``make metal-eco-views``).

=====================================  ======================  ====================  ==============================  ==================================
target                                 limit                   tce_bank_metal_eco    tce_top_metal_eco               source
=====================================  ======================  ====================  ==============================  ==================================
core clock                             1.176 ns (850 MHz)      met                   met                             sign-off slack
setup slack, SS with 5% OCV and 35 ps  >= 0                    +90.1 ps              +59.3 ps                        sign-off slack
hold slack, FF                         >= 0                    +17.8 ps              +18.9 ps                        sign-off slack
flat timing                            >= 0                                          setup +57.4 ps, hold +18.1 ps   make metal-eco-flat-timing
                                                                                     (FF)
sign-off power at TT                                           31.20 mW              129.47 mW                       sign-off power
idle standard-cell power               <= 15% of workload                            2.1% (0.83 of 38.98 mW)         make metal-eco-idle-power
static IR drop                         1.0% / 2.0%             0.53%                 1.14%                           sign-off ir
SLVT share                             <= 35%                                        3.1%                            make metal-eco-vt-share
cells as placed                                                21,574 (368 spares)   19,455 (208 spares),            sign-off placement
                                                                                     105,751 all levels
spares used                                                    47 gates, 1 tie-high  18 gates, 1 tie-high            ECO stage report
cells added, removed, resized, moved   0                       0, 0, 0, 0            0, 0, 0, 0                      sign-off frozen
nets rerouted                                                  83                    43                              sign-off frozen
layers with new shapes                                         M2 to M4, V1 to V3    M2 to M4, V1 to V3              ECO stage report
scan chains                            longest <= 10% over                           2,290 (0 to 8), 519 (9),        make metal-eco-scan-shift
                                       the mean                                      +8.4% over the mean
coverage, lines and branches           >= 90%                  96.3%, 96.0%          97.0%, 96.8%                    sign-off coverage
mutants, all and control               >= 85%, 70%             90.0%, 80%            93.3%, 85%                      sign-off mutants
=====================================  ======================  ====================  ==============================  ==================================

Open points
~~~~~~~~~~~

- At the top no layer above M4 is held: nets that lose a pin are routed
  anew, and the clock gate enables had wire up to M7. Cutting such a net's
  old wire back to its branch point would hold M5 to M7; the stage does not
  do that.
- The partition's mutant survivors are those of the released partition,
  the walk parity counter's bit 15 (90) among them, whose killing run is in
  the low-power build's bench only. The fire queue's term of the root gate's
  activity (97) survives on an argument that no check makes.
- Top survivor 96 (control) lies in the change: the frame address loads
  on a second byte in any state, not only in RECEIVE. No legal input shows
  it, since the ring carries one frame at a time, but that is an argument
  that no check makes.
- A ring reset inside the crossing is checked by the bench on bank 0's
  fire_count only, not on node 0's flags, and a clear of a counter at its
  saturated value is not run.
- The spare flops have no planned use: a fix that takes one clocks it from
  the nearest leaf buffer by metal and adds a register that no chain
  reaches.
- The change's gates were placed by the nearest free spare from their
  neighbours' centre, up to 34 um away in the partition and 53 um at the
  top; the timing of the new paths is sign-off's, with 75.6 ps left on the
  tightest (the fire gate's enable) by the stage's own timing.

Release 1.6, the mended design laid out anew
--------------------------------------------

Release 1.6 mends three faults that releases 1.0 to 1.5 carry: a ninth
credit taken in during a word's own pin cycle was counted and left the
overflow flag clear, an append that needed an entry stopped its bank for 13
to 16 cycles, and the top's route stage started its incremental route after
the repair. The list manager now works on list items while the bank keeps
taking operations (plan, section Holder and hold), the credit limit is
judged on the count that the pins see (interface specification, section
Fire ports), and the top starts its incremental route ahead of the repair.
The 850 MHz design with the ring's clearing writes and the spare cells of
release 1.5 (tce_bank_respin, tce_top_respin), its 1 GHz grade
(tce_bank_respin_1ghz, tce_top_respin_1ghz) and its compact derivative
(tce_bank_respin_compact, tce_top_respin_compact) are laid out anew with
their own settings, outlines and constraints, from the released RTL with the
slot-allocation patch and the mend (eco/respin/), and the 850 MHz design
with the metal ECO's patch as well. The run records are runs/respin_01.rst
and, for the random run and the sign-off runs below, runs/respin_02.rst; the
design review's rows R96 to R104 are the review of the change.

The three partitions and the three tops give SIGNOFF PASS (runs RB4, RT5,
RGB2, RGT3, RCB2, RCT3, with --record on the layouts of RB3, RT4, RGB1,
RGT2, RCB1 and RCT2, which did not change). The random run's figure is the
rate of uniform increments on four saturated ports over a window of 400,000
cycles after a settled start (plan, section Throughput): 1.6826 on seed 1
against the goal of 1.68, in all three designs, and on seeds 1 to 10 a mean
of 1.6840 with a standard deviation of 0.0016 (make respin-random-seeds);
release 1.0's one-round slot allocation gives 1.5871 on the same run (make
respin-random-long-bad). The figures of releases 1.1 to 1.5 (1.686) came
from the run's earlier phase of 1,000 increments a port, whose figure
spreads by a standard deviation of 0.023 between seeds (runs/respin_02.rst).
The configurations of releases 1.0 to 1.5 are built by make signoff at tag
v1.5. Release 1.6 is tagged v1.6 at commit 89cfb80; its release run R10,
make signoff in a clone whose layouts make had built there before from the
same layout inputs, gave SIGNOFF PASS for all six with every own check
(runs/respin_02.rst).

========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============
configuration             run    verdict   setup ps    hold ps   mW        cells       mutants         coverage        IR drop
========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============
tce_bank_respin           RB4    PASS      +102.1      +16.0     29.49     25,597      90.0%, 75%      96.3%, 97.8%    0.24%, 0.42%
tce_top_respin            RT5    PASS      +6.7        +18.7     122.27    19,924      90.0%, 70%      96.9%, 98.1%    1.07%, 1.04%
tce_bank_respin_1ghz      RGB2   PASS      +17.6       +18.2     33.57     25,934      90.0%, 75%      96.3%, 97.5%    0.27%, 0.41%
tce_top_respin_1ghz       RGT3   PASS      +15.9       +16.3     139.02    19,239      90.0%, 75%      96.8%, 97.8%    1.22%, 1.19%
tce_bank_respin_compact   RCB2   PASS      +55.4       +16.3     28.28     19,861      96.7%, 75%      96.3%, 97.5%    0.24%, 0.43%
tce_top_respin_compact    RCT3   PASS      +55.6       +19.0     117.62    19,803      96.7%, 75%      96.8%, 97.8%    0.88%, 0.89%
========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============

Setup is at SS with 5% OCV and 35 ps, hold at FF, power at TT, cells as
placed without fill and taps, mutants over all modules and over the control
draw, coverage of lines and branches, IR drop of VDD and VSS. Own checks of
each lane passed on the same layouts: flat timing of the 850 MHz design +9.3
ps setup and +17.2 ps hold, of the grade +22.1 and +9.8 ps, of the
derivative +52.6 and +18.3 ps; idle power 2.2%, 2.1% and 2.2%; SLVT share
6.7%, 8.6% and 1.7%; chains +9.9%, +9.9% and +9.5% over the mean (limit
10%); equivalence of the finished 850 MHz partition; the four-state reset
run; window peaks of 2 and 3; the derivative's window bound proved; the
spare cells 1.6% of the partition and 1.0% of the spine. All levels of the
850 MHz design place 122,312 cells. The surviving mutants of the 850 MHz
partition are the ring reset into a crossing's core side (0), two window
entries beyond the third (14, 23), and in the control draw the walk parity
count's bit 15 (90), the loop's busy term (94), the fire queue's term of the
root gate's activity (95), a capture condition of the pop result that the
pop decision makes up for (103) and the fire flag of the result stage (105).

Open points
~~~~~~~~~~~

- All levels of the 850 MHz design place 122,312 cells against the
  requirements' about 103,000: the list manager's six items of 155 bits take
  about 900 cells each after synthesis, and the partition places 25,597
  against the estimate of 22,000.
- The 850 MHz top keeps +6.7 ps of setup at sign-off (release 1.5: +59.3),
  the 1 GHz partition +17.6 ps and its top +15.9 ps, and flat timing of the
  850 MHz design +9.3 ps on a port input.
- The tops' chains come within 0.1% of the balance limit (+9.9% against
  10%), since the partition chains hold 2,351 flops and the top's settings
  balance them for 2,087.
- The top's route stage now starts its incremental route ahead of the
  repair, but the router rerouted no net in either order, because it keeps
  the repair's wires up to date itself.
- The bench's reference model applies appends in accept order and expects an
  entry that an earlier fire on a full bank frees, which the specification
  leaves free (design review, R102); no sign-off run makes the case.
- Mutants that survive: in the partition the ring reset into a crossing's
  core side, two hazard-window entries beyond the third, the walk parity
  count's bit 15, the loop's busy term, the fire queue's term of the root
  gate's activity and a capture condition of the list manager's pop result
  that the pop decision makes up for (controls); each is named in
  runs/respin_01.rst.
- The SRAMs are fakeram views, so every figure through them, the drops and
  the power are estimates, and no DRC or LVS sees inside the 24 macros.
- The layout constraints leave scan_en free, so its paths are timed and
  repaired at the core period (the 850 MHz top's route stage ends at -0.6 ps
  on them).
- The compact window bound rests on the bank port rules, which no proof of
  the whole spine covers, and the list manager's own assertions are left out
  of the proof.
- The release run R10 is make signoff in a clone whose layouts make had
  built there before from the same layout inputs, not one command from an
  empty build folder; a make of several levels with -j races on a
  partition's synthesis stamp.
