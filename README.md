# Esashi-TCE

Esashi-TCE is the triggered-operation counter engine of an HPC handler NIC.
Handler cores update 2,048 event counters of 40 bits through four request
ports. Each counter owns a list of triggered operations sorted by threshold,
and when an update makes the count reach the head threshold the engine sends
that entry's action to the command engine through one of two fire ports,
exactly once. The design is built in ASAP7 at 850 MHz as a spine top level
(tce_top) that places one hardened bank partition (tce_bank) four times, two
in R0 west of the spine and two mirrored east of it, with 24 SRAMs, as a
1 GHz grade in the same outlines and pin orders, and as a compact derivative
with a hazard window of 8 entries on narrower outlines. Release 1.6 lays all
three out anew with a mended list manager, which no longer stops its bank
while it inserts an append, a mended fire-port credit count and the top's
route stage in its mended order, and keeps the ring's clearing writes and
the spare cells in the 850 MHz design. The configurations of releases 1.0 to
1.5 are built at tag v1.5.

![tce_top layout](doc/images/respin/tce_top_small.png)

## Targets and results

Figures are those of the 850 MHz design of release 1.6 (tce_bank_respin and
tce_top_respin), from sign-off runs RB4 and RT5 with --record on commit
77f042c, both SIGNOFF PASS, and the own checks of its lane on the same
layouts.

| target | limit | tce_bank_respin | tce_top_respin | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +102.1 ps | +6.7 ps | sign-off slack |
| hold slack, SS and FF | >= 0 | +16.0 ps (FF) | +18.7 ps (FF) | sign-off slack |
| flat timing, both levels, four placements, port paths judged | >= 0 | | setup +9.3 ps, hold +17.2 ps (FF) | make respin-flat-timing |
| sustained workload | >= 1,700 per us | 1,700.7 | 1,700.7 | bench, +test=workload |
| fetch-and-add latency, every port and bank | <= 12 cycles, equal for every bank | 10 | 10 in all 16 pairs | bench, +test=latency |
| steady appends: behind a head, alone, replacing, refilled | 0.25, 0.25, 1/6, at least 1/8 a cycle | 0.250, 0.250, 0.167, 0.135 | the same | bench, +test=lists +steady |
| ninth credit one cycle before a word | count 7, flag set | 0x17 | | bench, +test=turns +credits |
| random traffic, updates a cycle, over 400,000 cycles of saturated ports | goal >= 1.68 | 1.6826 | 1.6826 (seeds 1 to 10: mean 1.6840, standard deviation 0.0016, lowest 1.6816) | bench, +test=random; make respin-random-seeds |
| idle standard-cell power | <= 15% of workload | | 2.2% (0.93 of 42.70 mW) | make respin-idle-power |
| static IR drop per rail | 3%, split 1.0% / 2.0% | 0.24% VDD, 0.42% VSS | 1.07% VDD, 1.04% VSS | sign-off ir |
| SLVT share | <= 35% | | 6.7% | make respin-vt-share (all levels) |
| partition outline aspect | 1:1.2 to 1:1.5 | 1.28 (112.752 x 143.910 um) | | flow/frozen/tce_bank.toml |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | sign-off |
| cells as placed | about 103,000 | 25,597 (442 spare and tie) | 19,924 (122,312 all levels) | sign-off placement |
| coverage, lines and branches | >= 90% | 96.3%, 97.8% | 96.9%, 98.1% | sign-off coverage |
| mutants, all and control | >= 85%, 70% | 90.0%, 75% | 90.0%, 70% | sign-off mutants |

The grade and the derivative of release 1.6 are given with their figures in
[Esashi-TCE releases](doc/releases.rst), section Release 1.6.

## Releases

Each release is a tagged commit. Its release run of `make signoff` in a
fresh clone builds every configuration from RTL to GDS, signs it off, runs
every own check and repeats every recorded figure. The run column gives the
release run and, in parentheses, the sign-off runs whose figures it
repeated. The tables of the later releases, the compact derivative's
savings and the open points of every release are in
[Esashi-TCE releases](doc/releases.rst), and the run table and records are
in runs/. From release 1.6 the main checkout builds release 1.6 alone; the
configurations of releases 1.0 to 1.5, their ECO and metal-only change
scripts and patches stay in the tree and are built by `make signoff` at tag
v1.5 (commit 585b3c4), whose results are those of release run R9.

| release | configurations | tag and commit | what it is | verdict | run | hand-off |
|---|---|---|---|---|---|---|
| 1.0 | tce_bank, tce_top | v1.0, 9360008 | the 850 MHz block | SIGNOFF PASS at both levels, every own check passed | R1 (B7, T6), repeated by R2 | build/handoff/tce_bank, build/handoff/tce_top |
| 1.1 | tce_top_eco | v1.1, c551185 | ECO of the spine's slot allocation on the routed release 1.0 top | SIGNOFF PASS for tce_bank, tce_top and tce_top_eco, every own check passed | R3 (E4) | build/handoff/tce_top_eco, with release 1.0's partition |
| 1.2 | tce_bank_1ghz, tce_top_1ghz | v1.2, f46a3c9 | 1 GHz grade in the released outlines and pin orders | SIGNOFF PASS for all five configurations, every own check passed | R4 (GB2, GT2) | build/handoff/tce_bank_1ghz, build/handoff/tce_top_1ghz |
| 1.3 | tce_bank_compact, tce_top_compact | v1.3, 8bc7f9b | compact derivative, hazard window of 8 entries on narrower outlines | SIGNOFF PASS for all seven configurations, every own check passed | R5 (CB2, CT2) | build/handoff/tce_bank_compact, build/handoff/tce_top_compact |
| 1.4 | tce_bank_lp, tce_top_lp | v1.4, 2988ae5 | low-power build, the 850 MHz block with register clock gates in the released outlines | not signed off: SIGNOFF OPEN at both levels on the mutant bars alone (24 of 30 over all modules against 26), every other check and every own check passed | R8 (LB3, LT5) | build/handoff/tce_bank_lp, build/handoff/tce_top_lp (make lp-views) |
| 1.5 | tce_bank_spare, tce_top_spare, tce_bank_metal_eco, tce_top_metal_eco | v1.5, 585b3c4 | spare-cell base of the 850 MHz design, and on it a metal-only ECO that lets the ring clear the event counters and the credit overflow flags | SIGNOFF PASS for all four and for the seven configurations of releases 1.0 to 1.3, every recorded figure repeated and every own check passed; 1.4's two stay open | R9 (SB1, ST1, MB1, MT1) | build/handoff/tce_bank_metal_eco, build/handoff/tce_top_metal_eco (make metal-eco-views) |
| 1.6 | tce_bank_respin, tce_top_respin, tce_bank_respin_1ghz, tce_top_respin_1ghz, tce_bank_respin_compact, tce_top_respin_compact | v1.6, 89cfb80 | the three designs laid out anew with the mended list manager, credit count and top route stage | SIGNOFF PASS for all six, every recorded figure repeated and every own check passed | R10 (RB4, RT5, RGB2, RGT3, RCB2, RCT3) | build/handoff/tce_bank_respin, build/handoff/tce_top_respin (make views) |


## Status

Release 1.6 lays out anew the 850 MHz design with the ring's clearing
writes and spare cells, its 1 GHz grade and its compact derivative, with
the list manager that no longer stops its bank while it inserts an append
(steady appends 0.250, 0.250, 0.167 and 0.135 a cycle, against 0.035,
0.062, 0.040 and 0.048), the fire-port credit count judged at the pins and
the top's incremental route started ahead of the repair (runs/respin_01.rst).
The three partitions and the three tops give SIGNOFF PASS (RB4, RT5, RGB2,
RGT3, RCB2, RCT3), with the random run measured over a window of 400,000
cycles of saturated uniform increments: 1.6826 on seed 1 against the goal of
1.68, a standard deviation of 0.0016 between seeds, and 1.5871 with release
1.0's one-round slot allocation (runs/respin_02.rst). Every own check of the
three lanes passed. Release 1.6 is tagged v1.6 at commit 89cfb80, and its
release run R10 of make signoff in a clone gave SIGNOFF PASS at every level
with every own check; the clone's layouts were built there by make before,
from the same layout inputs. The 850 MHz hand-off is release 1.6's 850 MHz
design (build/handoff/tce_bank_respin and tce_top_respin). The figures of
this README are those of commit 77f042c.

RTL freeze is declared at commit 9f96d24, and later changes to rtl/ need a
reason from a report, a review finding or a failing test; changes to the
released design since are patches in eco/.

Open points and weaknesses of release 1.6, each given in full under its
release in Esashi-TCE releases (the open points of releases 1.0 to 1.5 are
given there too):

- All levels of the 850 MHz design place 122,312 cells against the requirements' about 103,000: the list manager's six items of 155 bits take about 900 cells each after synthesis, and the partition places 25,597 against the estimate of 22,000.
- The 850 MHz top keeps +6.7 ps of setup at sign-off (release 1.5: +59.3), the 1 GHz partition +17.6 ps and its top +15.9 ps, and flat timing of the 850 MHz design +9.3 ps on a port input.
- The tops' chains come within 0.1% of the balance limit (+9.9% against 10%), since the partition chains hold 2,351 flops and the top's settings balance them for 2,087.
- The top's route stage now starts its incremental route ahead of the repair, but the router rerouted no net in either order, because it keeps the repair's wires up to date itself.
- The bench's reference model applies appends in accept order and expects an entry that an earlier fire on a full bank frees, which the specification leaves free (design review, R102); no sign-off run makes the case.
- Mutants that survive: in the partition the ring reset into a crossing's core side, two hazard-window entries beyond the third, the walk parity count's bit 15, the loop's busy term, the fire queue's term of the root gate's activity and a capture condition of the list manager's pop result that the pop decision makes up for (controls); each is named in runs/respin_01.rst.
- The models of the mended list manager leave out its error paths, and at their sizes they reach neither the item queue's nor the fire queue's margin.
- The SRAMs are fakeram views, so every figure through them, the drops and the power are estimates, and no DRC or LVS sees inside the 24 macros.
- The layout constraints leave scan_en free, so its paths are timed and repaired at the core period (the 850 MHz top's route stage ends at -0.6 ps on them).
- The compact window bound rests on the bank port rules, which no proof of the whole spine covers, and the list manager's own assertions are left out of the proof.
- The release run R10 is make signoff in a clone whose layouts make had built there before from the same layout inputs, not one command from an empty build folder; a make of several levels with -j races on a partition's synthesis stamp.

## Use

The checks of every landing, as CI runs them:

    make ci

The full build of release 1.6 from RTL to GDS, the 850 MHz design, its
1 GHz grade and its compact derivative in three lanes side by side, the
sign-off command on both levels of each, and each lane's own checks after
its sign-off (equivalence, flat timing, scan shift through every chain,
SLVT share, idle power, the floorplan rules and feed points, and for the
850 MHz design the four-state reset run, the window peak, the spare cells,
the new bench cases on the design before the mend and on bad list managers
and the random run's rate against the metal ECO design's and below the goal
with the one-round slot allocation, and for the derivative the window bound
proof):

    make signoff

The hand-off views of the three, each in a folder of build/handoff with its
checksums, and the integration notes' tables checked against the 850 MHz
layout:

    make views

`make signoff-respin`, `make signoff-respin-1ghz` and
`make signoff-respin-compact` sign off one of the three alone, with its own
checks. The levels are built stage by stage by `make tce_bank_respin-STAGE`
and `make tce_top_respin-STAGE`, and the same with respin_1ghz and
respin_compact, from the patched sources of `make respin-sources` and
`make respin-grade-sources` (flow/respin.mk, flow/respin_grades.mk). Other
targets are `make model` (the Murphi protocol models, outside CI),
`make respin-window-peak` (the peak number of valid hazard-window entries in
the workload and random runs), `make respin-random-seeds` (the random run's
rate on seeds 1 to 10, with the slot allocation of release 1.6 and with
release 1.0's one round) and `make respin-doc-tables` (the integration
notes' port tables and ring map from the 850 MHz layout).

The project needs the sign-off command `signoff`, which alone decides what
is signed off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts. `make slot-proof`
and `make respin-compact-window-proof` need SBY with Yices, and `make model`
the Debian package rumur. build/ may be a link to a cache folder, since every
result is rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels as released, one module per file |
| tb/ | testbench as released, SRAM models with fault injection, kit cell models for own runs |
| model/ | Python reference model with its self-test, cycle model of slot allocation, Murphi models |
| eco/ | patches of the released RTL and bench: slot allocation, compact derivative, low-power build, metal ECO, and release 1.6's mend (respin), with their make rules |
| doc/ | plan, interface specification, design review, model checking, integration notes, releases (releases.rst: each release's figures, savings and open points), layout pictures |
| flow/ | constraints by mode, the layout stages of both levels, settings of each grade and build, spare cells, the metal ECO stage of release 1.5, own layout checks, frozen outlines |
| tools/ | tool make includes, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits, pending items |
| tests/ | own checks (four-state run, scan shift, window peak, gate checks, slot, window and raise proofs, the low-power survivors' proofs) and their bad cases |
| scripts/ | SLVT share and idle power |
| runs/ | run table and records |
