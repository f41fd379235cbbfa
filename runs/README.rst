Runs
====

Each row is a run that decided something. Slack is the worst over modes and
corners: setup at SS, hold at FF, by the flow's own timing where the sign-off
command did not run, else by sign-off. Overflow is that of global routing.
Cells are standard cells without fill, tap or decap.

======  ========  =======================  =========  ======  =======  ========  =====  ========  ======  ============================
run     level     stage reached            WNS (ps)   TNS     hold     overflow  DRC    area um²  cells   record
======  ========  =======================  =========  ======  =======  ========  =====  ========  ======  ============================
B1      tce_bank  views, flow timing       +62        0       +10.5    1 edge    0      15,542    19,478  bank_01_first_pass.rst
B2      tce_bank  views, flow timing       +84.3      0       +11.7    0         0      14,734    15,794  bank_02_window_depth.rst
B3      tce_bank  sign-off, FAIL           +85.3      0       +12.1    0         0      14,734    15,794  bank_03_crossings.rst
B4      tce_bank  sign-off, FAIL           +107.7     0       +4.6     0         0      14,734    15,904  bank_03_crossings.rst
B5      tce_bank  sign-off, PASS           +112.5     0       +9.1     0         0      14,734    16,263  this table
T1      tce_top   GDS, flow timing         +111.4     0       +9.7     0         0      72,328    n/a     top_01_first_pass.rst
T2      tce_top   sign-off, FAIL           +62.0      0       +18.4    0         0      72,328    19,115  top_01_first_pass.rst
T3      tce_top   sign-off, PASS           +79.9      0       +18.6    0         0      72,328    19,981  this table
T4      tce_top   sign-off slack, PASS     +46.8      0       +18.3    0         0      72,328    18,133  top_02_spine_growth.rst
B6      tce_bank  sign-off, FAIL           +59.8      0       +18.2    0         0      16,226    21,239  bank_06_mutants.rst
T5      tce_top   sign-off, FAIL           +96.9      0       +19.4    0         0      78,879    17,900  bank_06_mutants.rst
B7      tce_bank  sign-off, PASS           +59.8      0       +18.2    0         0      16,226    21,239  this table
T6      tce_top   sign-off, PASS           +96.9      0       +19.4    0         0      78,879    17,900  this table
R1      both      make signoff, PASS       +59.8      0       +18.2    0         0      78,879    n/a     release_1_0.rst
P1      both      idle power, FAIL         n/a        n/a     n/a      n/a       n/a    n/a       n/a     power_01_spine_gating.rst
P2      both      idle power, PASS         n/a        n/a     n/a      n/a       n/a    n/a       n/a     power_01_spine_gating.rst
E1      spine     model and RTL bench      n/a        n/a     n/a      n/a       n/a    n/a       n/a     eco_01_slot_allocation.rst
E2      ECO top   sign-off, FAIL           -39.7      -5,880  +18.2    0         0      78,879    24,973  eco_02_layout.rst
E3      ECO top   sign-off, PASS           +16.3      0       +21.0    0         0      78,879    21,550  eco_03_second_attempt.rst
R2      all       make signoff, PASS       +16.3      0       +18.2    0         0      78,879    n/a     this table
E4      ECO top   sign-off, PASS           +58.2      0       +17.5    0         0      78,879    19,672  eco_04_third_attempt.rst
R3      all       make signoff, PASS       +58.2      0       +17.5    0         0      78,879    n/a     release_1_1.rst
G1      bank 1G   GDS, flow timing         +24.1      0       +18.6    0         0      16,226    21,264  grade_01_trial.rst
G2      top 1G    GDS, flow timing         +39.6      0       +14.9    0         0      78,879    17,960  grade_01_trial.rst
G3      top 1G    GDS, flow timing         +10.6      0       +12.8    0         0      78,879    n/a     grade_02_top_closure.rst
G4      top 1G    sign-off slack, FAIL     -0.2       -0.2    +19.1    0         0      78,879    n/a     grade_02_top_closure.rst
G5      top 1G    GDS, flow timing         -23.4      -74     +18.1    0         0      78,879    n/a     grade_02_top_closure.rst
G6      top 1G    sign-off slack, FAIL     -5.1       -6.9    +17.5    0         0      78,879    n/a     grade_02_top_closure.rst
G7      top 1G    GDS, flow timing         +7.5       0       +18.2    0         0      78,879    n/a     grade_02_top_closure.rst
G8      top 1G    GDS, flow timing         +12.2      0       +15.8    0         0      78,879    n/a     grade_02_top_closure.rst
G9      top 1G    sign-off slack, PASS     +18.9      0       +18.3    0         0      78,879    n/a     grade_02_top_closure.rst
GB1     bank 1G   sign-off, FAIL           +35.0      0       +17.4    0         0      16,226    21,264  grade_03_signoff.rst
GB2     bank 1G   sign-off, PASS           +35.0      0       +17.4    0         0      16,226    21,264  grade_03_signoff.rst
GT1     top 1G    sign-off, FAIL           +18.9      0       +18.3    0         0      78,879    20,661  grade_03_signoff.rst
G10     top 1G    GDS, flow timing         +26.4      0       +18.8    0         0      78,879    20,661  grade_03_signoff.rst
GT2     top 1G    sign-off, PASS           +18.5      0       +18.5    0         0      78,879    20,661  grade_03_signoff.rst
R4      all       make signoff, PASS       +18.5      0       +17.4    0         0      78,879    n/a     release_1_2.rst
C1      both C    GDS, own checks          +30.8      0       +11.9    0         0      72,328    84,618  compact_01_trial.rst
CT0     top C     sign-off slack, PASS     +25.7      0       +18.0    0         0      72,328    19,566  compact_01_trial.rst
CB1     bank C    sign-off, FAIL           +112.5     0       +9.1     0         0      14,734    16,263  compact_02_signoff.rst
CT1     top C     sign-off, FAIL           +25.7      0       +18.0    0         0      72,328    19,566  compact_02_signoff.rst
CB2     bank C    sign-off, PASS           +112.5     0       +9.1     0         0      14,734    16,263  compact_02_signoff.rst
CT2     top C     sign-off, PASS           +25.7      0       +18.0    0         0      72,328    19,566  compact_02_signoff.rst
R5      all       make signoff, PASS       +18.5      0       +9.1     0         0      78,879    n/a     release_1_3.rst
LP1     both      power by group, PASS     n/a        n/a     n/a      n/a       n/a    n/a       n/a     lp_01_trial.rst
LB1     bank L    sign-off, FAIL           +40.9      0       +16.4    0         0      16,226    23,604  lp_02_signoff.rst
LT1     top L     sign-off, FAIL           +93.9      0       +19.2    0         0      78,879    19,507  lp_02_signoff.rst
LB2     bank L    sign-off, FAIL           +40.9      0       +16.4    0         0      16,226    23,604  lp_02_signoff.rst
LT2     top L     sign-off, FAIL           +93.9      0       +19.2    0         0      78,879    19,507  lp_02_signoff.rst
R6      all       make signoff, FAIL       +18.5      0       +9.1     0         0      78,879    n/a     lp_03_release_run.rst
LB3     bank L    sign-off, OPEN           +46.6      0       +17.7    0         0      16,226    21,563  lp_04_second_attempt.rst
LT3     top L     sign-off, FAIL           +56.7      0       +12.0    0         0      78,879    19,599  lp_04_second_attempt.rst
LT4     top L     sign-off, OPEN           +56.7      0       +12.0    0         0      78,879    19,599  lp_04_second_attempt.rst
R7      all       make signoff, FAIL       +18.5      0       +8.2     0         0      78,879    n/a     lp_05_release_run.rst
LT5     top L     sign-off part, n/a       +86.4      0       +8.2     0         0      78,879    20,748  lp_04_second_attempt.rst
R8      all       make signoff, OPEN       +18.5      0       +8.2     0         0      78,879    n/a     lp_05_release_run.rst
SB1     bank S    sign-off, PASS           +90.0      0       +17.8    0         0      16,226    21,574  spare_01_base.rst
ST1     top S     sign-off, PASS           +59.2      0       +18.8    0         0      78,879    19,455  spare_01_base.rst
MB1     bank M    sign-off, PASS           +90.1      0       +17.8    0         0      16,226    21,574  metal_eco_01.rst
MT1     top M     sign-off, PASS           +59.3      0       +18.9    0         0      78,879    19,455  metal_eco_01.rst
R9      all       make signoff, OPEN       +18.5      0       +8.2     0         0      78,879    n/a     release_1_5.rst
RB1     bank N    sign-off, FAIL           +62.2      0       +18.0    25 edges  0      16,226    n/a     respin_01.rst
RB2     bank N    sign-off, FAIL           +62.6      0       +16.9    25 edges  0      16,226    n/a     respin_01.rst
RB3     bank N    sign-off, PASS           +102.1     0       +16.0    25 edges  0      16,226    25,597  respin_01.rst
RT3     top N     sign-off, FAIL           +6.7       0       +18.7    0         0      78,879    19,924  respin_01.rst
RT4     top N     sign-off, OPEN           +6.7       0       +18.7    0         0      78,879    19,924  respin_01.rst
RGB1    bank NG   sign-off, PASS           +17.6      0       +18.3    26 edges  0      16,226    25,934  respin_01.rst
RGT1    top NG    sign-off, FAIL           +15.9      0       +16.3    0         0      78,879    19,239  respin_01.rst
RGT2    top NG    sign-off, OPEN           +15.9      0       +16.3    0         0      78,879    19,239  respin_01.rst
RCB1    bank NC   sign-off, PASS           +55.4      0       +16.3    4 edges   0      14,734    19,861  respin_01.rst
RCT1    top NC    sign-off, FAIL           +55.6      0       +19.0    0         0      72,328    19,803  respin_01.rst
RCT2    top NC    sign-off, OPEN           +55.6      0       +19.0    0         0      72,328    19,803  respin_01.rst
RT5     top N     sign-off, PASS           +6.7       0       +18.7    0         0      78,879    19,924  respin_02.rst
RGT3    top NG    sign-off, PASS           +15.9      0       +16.3    0         0      78,879    19,239  respin_02.rst
RCT3    top NC    sign-off, PASS           +55.6      0       +19.0    0         0      72,328    19,803  respin_02.rst
RB4     bank N    sign-off, PASS           +102.1     0       +16.0    25 edges  0      16,226    25,597  respin_02.rst
RGB2    bank NG   sign-off, PASS           +17.6      0       +18.3    26 edges  0      16,226    25,934  respin_02.rst
RCB2    bank NC   sign-off, PASS           +55.4      0       +16.3    4 edges   0      14,734    19,861  respin_02.rst
R10     all       make signoff, PASS       +6.7       0       +16.0    n/a       0      78,879    n/a     respin_02.rst
======  ========  =======================  =========  ======  =======  ========  =====  ========  ======  ============================

Area is the die. B1 used HAZARD_DEPTH 16 on a 108.000 um outline, B2 onwards
HAZARD_DEPTH 8 on 102.384 um. B3 failed crossings (904 unlisted paths through
the reset synchronizer's test select) and mutants (24 of 30); B4 failed only
mutants (25 of 30) and the record. T2 failed crossings, equivalence and the
RTL comparison on the chain 9 stitching. B5 and T3 are the sign-off runs of
commit e046975, whose figures runs/signoff.csv records; the flat timing,
scan shift, SLVT, idle-power and floorplan checks were run on the same
layouts. T4 is T3's flow rerun from placement with chain 8 stitched one
clock gate at a time, on which only the slack, clocks and electrical checks
of sign-off ran, and top_03_flat_port_paths.rst gives T3's flat timing with
its port paths judged. P1 gave an idle ratio of 22.8%, P2 2.6%, and the final
layouts 2.7% (0.84 mW idle against 30.87 mW of workload standard-cell
power).

B6 and T5 are the first sign-off runs at HAZARD_DEPTH 20 on the 112.752 um
partition, with both levels built from an empty build folder at commit
179c2df (the window depth and window read records give the trial layouts
before them). Both failed mutants alone, at 25 of 30; T5 also failed levels
and record, which follow the partition's verdict and the recorded figures.
B7 and T6 are the same layouts after the testbench changes of the mutant
record, run with --record, and give SIGNOFF PASS at both levels. The top
places 17,900 cells there against 18,146 in the spine growth record's
earlier count, which came from a build folder not rebuilt from empty. The
release run of make signoff, R1 on commit 9360008 in a fresh clone, repeated
every figure of B7 and T6 and is recorded in release_1_0.rst; its slack
column gives the worst of both levels, its area the die, and its cells are
21,239 a partition and 17,900 in the spine, 102,856 in all.

E1 is the choice of the slot allocation rule of release 1.1 in the cycle
model, with the patched RTL's bench runs. E2 is the sign-off run of the ECO
configuration tce_top_eco on the ECO layout of the routed release 1.0 top,
at commit b08c52b; its TNS is that of sign-off (682 endpoints), its area the
die and its cells those of the top alone.

E3 is the sign-off run, with --record, of the second ECO attempt's layout
at commit f3ce059's flow, whose figures runs/signoff.csv records for
tce_top_eco (commit f307f99). R2 is make signoff in a fresh clone of
f307f99 from an empty build folder: SIGNOFF PASS for tce_bank, tce_top
and tce_top_eco, every own check passed on the release 1.0 and the ECO
layouts, and each configuration's figures equal to those recorded, in 101
minutes on 15 cores. Its slack column gives the worst of the three
configurations.

E4 is the sign-off run, with --record, of the third ECO attempt's layout,
whose rule has a proved wait bound; runs/signoff.csv records its figures for
tce_top_eco. R3 is make signoff in a fresh clone of commit c551185 (tag
v1.1) from an empty build folder, which repeated every recorded figure of
the three configurations; its slack column gives the ECO's.

Rows G1 to G10, GB and GT are the 1 GHz grade: bank 1G is tce_bank_1ghz and
top 1G tce_top_1ghz. G2's top was laid out from the 850 MHz grade's spine
netlist and partition views through a fault of the grade's make rules
(grade_01_trial.rst), so its cells are not the grade's. G3 to G9 are the
closure rounds of the grade's own top, judged by the flow's timing at SS or
by sign-off's slack check alone, and their TNS is sign-off's where it ran.
GB2 and GT2 are the grade's sign-off runs with --record, whose figures
runs/signoff.csv records for tce_bank_1ghz and tce_top_1ghz.

R4 is make signoff in a fresh clone of commit f46a3c9 (tag v1.2) from an
empty build folder, over the five configurations, which repeated every
recorded figure; its slack column gives the worst of the five (setup of
tce_top_1ghz, hold of tce_bank_1ghz).

Rows C1 to CT2 are the compact derivative: bank C is tce_bank_compact and
top C tce_top_compact. C1 built both levels once on the derivative's
outlines; its slack is the flow's own after routing, the worse level's
(setup of the top, hold of the partition), and its cells are all levels.
CT0 ran sign-off's slack and parasitics checks alone on C1's top. CB1 and
CT1 are full sign-off runs of the same layouts that failed only for the
missing rows of runs/signoff.csv (and, at the top, the partition's verdict
that follows from it). CB2 and CT2 are the derivative's sign-off runs with
--record, on the same layouts with the derivative's final bench patch, whose
figures runs/signoff.csv records for tce_bank_compact and tce_top_compact.

R5 is make signoff in a fresh clone of commit 8bc7f9b (tag v1.3) from an
empty build folder, over the seven configurations in three lanes, which
repeated every recorded figure; its slack column gives the worst of the
seven (setup of tce_top_1ghz, hold of tce_bank_compact) and its area the
largest die.

LP1 is the workload power of releases 1.0 and 1.1 by unit and by register
group, with each group's load-enable duty from the RTL workload run, on the
released layouts at commit 14bb758, before the low-power build.

LB1 and LT1 are the first sign-off of the low-power build's layouts (L),
LB2 and LT2 the same layouts with the build's gate checks in its bench,
run with --record; runs/signoff.csv holds LB2's and LT2's figures. All four
miss the mutant bars on window entries that no input within the port rules
reaches, and LT1 and LT2 fail levels, which follows the partition.

R6 is make signoff on all nine configurations in a fresh clone of 7ef3aa5:
the seven released ones pass and repeat their records, and the low-power
build's two stay open on their mutant bars.

LB3 and LT4 are the sign-off runs, with --record, of the low-power build's
second layouts, whose scan chains keep each register gate's flops together,
with the bench that reaches every reachable survivor; runs/signoff.csv
holds their figures. Both stay open on the mutant bars alone, and LT4's
levels check follows the partition. LT3 ran beside LB3 and failed power
and IR drop, because LB3 emptied the partition report that those checks
read. LT4 judged a top whose placement had not been redone for the new
partition views; R7, make signoff in a fresh clone of 5677560, rebuilt it
from empty and failed tce_top_lp's record on cell area and setup. LT5 ran
the placement, routing, parasitics, slack, power and IR drop checks with
--record on the top rebuilt after the fix to the top's stage inputs, which
equals R7's byte for byte. R8 is make signoff in a fresh clone of 2988ae5,
the commit of release 1.4.

SB1 and ST1 are the sign-off runs, with --record, of the spare-cell base
(S) of release 1.5, and MB1 and MT1 those of the metal-only ECO (M) made on
it; runs/signoff.csv holds their figures. R9 is make signoff in a fresh
clone of 585b3c4, the commit of release 1.5: the eleven configurations of
releases 1.0 to 1.3 and 1.5 pass, and the low-power build's two stay open
on their mutant bars.

RB1 to RB3 and RT3 and RT4 are the sign-off runs, with --record, of release
1.6's 850 MHz design laid out anew with the mend (N), and RGB1 to RGT2 and
RCB1 to RCT2 those of its 1 GHz grade (NG) and compact derivative (NC);
runs/signoff.csv holds the figures of the last run of each level. RB1 missed
the mutant bar over all modules (25 of 30), RB2 that bar and the slew limit
on an SRAM enable that test_mode gates, and RB3 passes. RT3, RGT1 and RCT1
failed the random run's goal alone, and RT4, RGT2 and RCT2, run on the same
layouts with the goal's pending row, end SIGNOFF OPEN on it. The overflow is
that of the partitions' first global route, on edges that all had free
tracks; every top routed with none.

RT5, RGT3, RCT3, RB4, RGB2 and RCB2 are the sign-off runs, with --record, of
the same six layouts with the random run measured over a window of 400,000
cycles; all six pass, and every figure but the random run's two equals that
of RT4, RGT2, RCT2, RB3, RGB1 and RCB1. R10 is make signoff in a clone at
commit 89cfb80, the commit of release 1.6, whose six layouts make had built
in that clone from the same layout inputs: all six configurations pass and
every own check passed.
