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
on narrower outlines. A low-power build with register clock gates below
each partition's root gate, in the released outlines, is release 1.4, and
it is not signed off: both its levels miss the mutant bar over all
modules. Release 1.5 lays out a spare-cell base of the 850 MHz design and
makes the ring's clearing writes on it as a metal-only ECO.

![tce_top layout](doc/images/tce_top_small.png)

## Targets and results

Figures are from the release run R1 of `make signoff` on commit 9360008,
built in a fresh clone from an empty build folder: SIGNOFF PASS at both
levels, every own check passed, and the figures equal to those of the
sign-off runs B7 and T6 recorded in runs/signoff.csv. Run R2 of
`make signoff` on commit f307f99 repeated every one of them.

| target | limit | tce_bank | tce_top | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +59.8 ps | +96.9 ps | sign-off slack |
| hold slack, SS and FF | >= 0 | +18.2 ps (FF) | +19.4 ps (FF) | sign-off slack |
| flat timing, both levels, four placements, port paths judged | >= 0 | | setup +47.7 ps, hold +18.5 ps (FF) | make top-flat-timing |
| sustained workload | >= 1,700 per us | 1,700.68 | 1,700.68 | bench, +test=workload |
| fetch-and-add latency, every port and bank | <= 12 cycles, equal for every bank | 10 | 10 in all 16 pairs | bench, +test=latency; table in the integration notes |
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

Further measurements: the random-traffic rate of release 1.0 is 1.570
updates a cycle, which the cycle model of the spine repeats cycle by cycle
(plan, section Throughput), and the hazard window holds at most 2 valid
entries in the sustained workload and 3 in random traffic
(`make window-peak`; plan, section Hazard window). Idle against full-load
power with its breakdown, the latency of every port and bank, the drops and
the flat timing of each placement are in the integration notes.

## Releases

Each release is a tagged commit. Its release run of `make signoff` in a
fresh clone builds every configuration from RTL to GDS, signs it off, runs
every own check and repeats every recorded figure, those of earlier
releases included. The run column gives the release run and, in
parentheses, the sign-off runs whose figures it repeated. The tables of
the later releases, the compact derivative's savings and the open points of
every release are in [Esashi-TCE releases](doc/releases.rst), and the run
table and records are in runs/.

| release | configurations | tag and commit | what it is | verdict | run | hand-off |
|---|---|---|---|---|---|---|
| 1.0 | tce_bank, tce_top | v1.0, 9360008 | the 850 MHz block | SIGNOFF PASS at both levels, every own check passed | R1 (B7, T6), repeated by R2 | build/handoff/tce_bank, build/handoff/tce_top |
| 1.1 | tce_top_eco | v1.1, c551185 | ECO of the spine's slot allocation on the routed release 1.0 top | SIGNOFF PASS for tce_bank, tce_top and tce_top_eco, every own check passed | R3 (E4) | build/handoff/tce_top_eco, with release 1.0's partition |
| 1.2 | tce_bank_1ghz, tce_top_1ghz | v1.2, f46a3c9 | 1 GHz grade in the released outlines and pin orders | SIGNOFF PASS for all five configurations, every own check passed | R4 (GB2, GT2) | build/handoff/tce_bank_1ghz, build/handoff/tce_top_1ghz |
| 1.3 | tce_bank_compact, tce_top_compact | v1.3, 8bc7f9b | compact derivative, hazard window of 8 entries on narrower outlines | SIGNOFF PASS for all seven configurations, every own check passed | R5 (CB2, CT2) | build/handoff/tce_bank_compact, build/handoff/tce_top_compact |
| 1.4 | tce_bank_lp, tce_top_lp | v1.4, 2988ae5 | low-power build, the 850 MHz block with register clock gates in the released outlines | not signed off: SIGNOFF OPEN at both levels on the mutant bars alone (24 of 30 over all modules against 26), every other check and every own check passed | R8 (LB3, LT5) | build/handoff/tce_bank_lp, build/handoff/tce_top_lp (make lp-views) |
| 1.5 | tce_bank_spare, tce_top_spare, tce_bank_metal_eco, tce_top_metal_eco | v1.5, 585b3c4 | spare-cell base of the 850 MHz design, and on it a metal-only ECO that lets the ring clear the event counters and the credit overflow flags | SIGNOFF PASS for all four and for the seven configurations of releases 1.0 to 1.3, every recorded figure repeated and every own check passed; 1.4's two stay open | R9 (SB1, ST1, MB1, MT1) | build/handoff/tce_bank_metal_eco, build/handoff/tce_top_metal_eco (make metal-eco-views) |

From release 1.5 the 850 MHz grade is handed off as the metal ECO's top
with its partition and views (build/handoff/tce_top_metal_eco and
build/handoff/tce_bank_metal_eco, `make metal-eco-views`), whose ring map
adds the clearing writes (integration notes, section Ring map), and the
1 GHz grade as in release 1.2. Release 1.4 is not signed off.

## Status

Release 1.5 lays out a spare-cell base of the 850 MHz design (release
1.1's netlists, with 368 spares in each partition and 208 in the spine,
1.6% of all levels) and makes on it a metal-only ECO that lets the ring
clear the bank's event counters and the spine's credit overflow flags.
Runs SB1 and ST1 sign off the base and MB1 and MT1 the ECO at both levels
with --record, all four SIGNOFF PASS, and every own check of both passed.
The ECO adds, moves, resizes and removes no cell, adds shapes on M2 to M4
and V1 to V3 alone, and sign-off's frozen check holds the partition's M6
and V5 (runs/metal_eco_01.rst). Setup and hold before and after the ECO
are +90.0 and +90.1 ps, +17.8 and +17.8 ps in the partition, and +59.2 and
+59.3 ps, +18.8 and +18.9 ps at the top. Release 1.5 is tagged v1.5 on
commit 585b3c4. Its release run R9 of `make signoff` in a fresh clone (153
minutes) gave SIGNOFF PASS for the four configurations of release 1.5 and
the seven of releases 1.0 to 1.3, repeated every recorded figure and all
thirteen layouts byte for byte, passed every own check, and left release
1.4's two open on their mutant bars as before (runs/release_1_5.rst). The
signed-off 850 MHz hand-off is now release 1.5's metal ECO.

RTL freeze is declared at commit 9f96d24, and later changes to rtl/ need a
reason from a report, a review finding or a failing test; changes to the
released design since are patches in eco/.

Open points and weaknesses, each given in full under its release in
Esashi-TCE releases:

- The north and south bands run the full die width, and 5,175 um² of them (6.6% of the die) hold no cell in the frozen outline.
- Scan chain 8 of releases 1.0 and 1.1 holds the spine's 3,842 flops (3,914 with the ECO) against 2,087, so a shift takes 1.84 times as long; the spare-cell base of release 1.5 balances its chains (longest 2,290, 8.4% over the mean).
- No run holds more than 3 of the hazard window's 20 entries valid, so the other 17 (about 380 cells each) are never reached and their mutants survive.
- Other mutants survive (the arbiter's per-port pointer, the core reset into a crossing's ring side, five in the control draws), each with its test and reason.
- The spine grows by 25% in layout (14,341 cells after synthesis, 17,900 placed), mostly repeaters and hold buffers on port paths.
- The layout constraints leave scan_en free, so its paths are timed and repaired at the core period.
- Random traffic gives 1.57 updates a cycle against the queue model's 1.71, and the mixed phase 0.457 in the project's simulator against the sign-off bench's 0.472.
- The SRAMs are fakeram views, so every figure through them, the drops and the power are estimates, and no DRC or LVS sees inside the 24 macros.
- The ring nodes are not clock gated.
- The Murphi models leave out error outcomes, SRAM port conflicts, window capacity, multi-cycle walks, resets and the ring.
- The SRAM chip-enable gate of scan shift is tested on the placed netlists only, since the RTL has no chains.
- The ECO's wait bound of 22 eligible cycles is proved, but no run or search has passed 8, and waits of 9 to 22 are not decided.
- The ECO's bench case for a grant as hold falls rests on two RTL properties that the specification does not state.
- The ECO top places 19,672 cells (104,628 all levels) and the 1 GHz grade 105,717 all levels, against the planned 103,000.
- The z3 run of the slot proof's ingress task needs a limit of 3,600 s (proved in 957 s) and stays outside CI.
- The 1 GHz top keeps 18.5 ps of setup, on the partitions' hold into the grant, only through its closure stage's SLVT swaps.
- The compact window bound rests on the bank port rules, which no proof of the whole spine covers (a bounded run without them reaches 4).
- The window proof clocks the bank every cycle, and that its clock gate changes nothing is only argued for registers loaded under a valid bit.
- No bench run takes more than 3 of the compact window's 8 entries, so entries 3 to 7 are never taken.
- The compact partition keeps +9.1 ps of hold at FF on its scan input into chain 0, timed with a zero minimum input delay.
- The compact partition's mutant draws leave five survivors, each of a kind that the mutant record gives with its test and reason.
- The compact derivative's leakage is 0.5% and its idle power 1.8% higher, and its larger spine and extra LVT and SLVT cells were not measured apart as causes.
- The low-power build misses the mutant bar over all modules at both levels (24 of 30 against 26), on window entries 3 to 19 that no legal input reaches, the fourth list item's raise, which no port operation reaches, and a crossing reset that changes no port; release 1.4 is not signed off.
- The low-power build's gate checks run in its own bench runs only, since the sign-off bench must not reach inside the design.
- The crossing reset proof of the low-power build assumes init_done's behaviour from the RTL. Its partition survivor 93 (a core register read repeated while acknowledge is high) changes a read value when traffic runs during the read, to one inside the service window that the specification leaves open (make lp-survivor93-trace), and top survivor 95 rests on a differential simulation, not a proof (make lp-survivor95-sim).
- The low-power partition keeps +46.6 ps of setup against +59.8 and places 324 more cells than released, and the low-power top places 20,748 (107,000 all levels); the top keeps +8.2 ps of hold (flat +9.6 ps), its worst on a spine shift hop between two fire-port gates, since the top's chains are not grouped by gate.
- The metal ECO holds M6 and V5 in the partition but no layer at the top, where the two fire-gate enables that lose a pin had wire up to M7 and are routed anew; nothing is added above M4 at either level.
- The metal ECO partition's mutant survivors are the released partition's, the walk parity counter's bit 15 among them, whose killing run is only in the low-power bench; the fire queue's term of the root gate's activity survives on an argument alone.
- The clearing writes' bench tries ring resets on bank 0's fire_count only, and does not clear a saturated counter.

## Use

The checks of every landing, as CI runs them:

    make ci

The full build of both levels of both grades, the compact derivative and
the low-power build from RTL to GDS and the ECO, the sign-off command on
all thirteen configurations in six lanes side by side (850 MHz and ECO,
1 GHz, compact, low-power, spare-cell base, metal ECO), each lane's own checks after its sign-off (flat
timing, the four-state reset run, scan shift through every chain, SLVT
share, idle power, the window peak, the floorplan rules and, for the
derivative and the low-power build, the window proof and the gate checks,
and for the low-power build the raise, idle gate and crossing reset proofs),
and then the derivative's savings and the low-power build's power table:

    make signoff

The hand-off views of both levels of both grades, of the compact
derivative, the low-power build and the metal ECO, in build/handoff
(`make eco-views` writes release 1.1's ECO top beside them):

    make views

`make signoff-1ghz`, `make signoff-compact`, `make signoff-lp` and
`make signoff-spare` sign off the 1 GHz grade, the compact derivative, the
low-power build, or the spare-cell base with its metal-only ECO alone, with
its own checks. The levels are built
stage by stage by `make bank-place`, `make top-place` and the other stages
of flow/bank.mk and flow/top.mk, and by `make tce_bank_1ghz-STAGE`,
`make tce_top_1ghz-STAGE`, `make tce_bank_compact-STAGE` and
`make tce_top_compact-STAGE`, `make tce_bank_lp-STAGE` and
`make tce_top_lp-STAGE`, `make tce_bank_spare-STAGE` and
`make tce_top_spare-STAGE` for the grade and the builds. The metal-only
ECO is built by `make metal-eco-sources`, `tce_bank_metal_eco-synth` (the
patched design's reference synthesis), `tce_bank_metal_eco-layout` and the
same for the top, and `metal-eco-views`. The ECO is
built by `make eco-sources`, `eco-synth`, `eco-reference`, `eco-patch`,
`eco-layout`, `eco-gds` and `eco-views`. The own checks of each release
are listed under it in Esashi-TCE releases. Other targets are `make model` (the Murphi
protocol models, outside CI), `make window-peak` (the peak number of valid
hazard-window entries in the workload and random runs),
`make top-flat-timing-placements`, `make top-spine-growth` and
`make lp-clock-report` (the low-power partition's clock latency of gated
and ungated sinks, and its shift hops by clock gate).

The project needs the sign-off command `signoff`, which alone decides what
is signed off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts. The ECO's
netlist patch needs the Python package python-sat, and `make slot-proof`
and `make window-proof` need SBY with Yices (`make slot-proof-z3` and
`make window-proof-z3` with Z3), as does `make lp-raise-proof`, and
`make lp-crossing-reset-proof` needs SBY with ABC. `make model` also needs the Debian package
rumur. build/ may be a link to a cache folder, since every result is
rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench, SRAM models with fault injection, kit cell models for own runs |
| model/ | Python reference model with its self-test, cycle model of slot allocation, Murphi models |
| eco/ | patches of the released RTL and bench (slot allocation, compact derivative, low-power build, metal ECO), their design file and make rules |
| doc/ | plan, interface specification, design review, model checking, integration notes, releases (releases.rst: each release's figures, savings and open points), layout pictures |
| flow/ | constraints by mode, the layout stages of both levels, settings of each grade and build, spare cells, the metal ECO stage, own layout checks, frozen outlines |
| tools/ | tool make includes, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits, pending items |
| tests/ | own checks (four-state run, scan shift, window peak, gate checks, slot, window and raise proofs, the low-power survivors' proofs) and their bad cases |
| scripts/ | SLVT share and idle power |
| runs/ | run table and records |
