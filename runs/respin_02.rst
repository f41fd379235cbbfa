The random run over a long window
=================================

Release 1.6's tops passed every check but the random run's goal of 1.68,
with 1.665 on seed 1 (runs RT4, RGT2 and RCT2). This record gives the
measurement that replaces the run's short phase, the figures it gives, and
the sign-off runs RB4, RT5, RGB2, RGT3, RCB2 and RCT3, each with --record on
the release 1.6 layouts, which did not change, and the fresh-clone run R10.

What the short phase measured
-----------------------------

The bench's random run issued 1,000 uniform increments on each port after
the appends of the shared counters, and divided the accepted increments by
the cycles from the first accept to the last: about 2,400 cycles, the last
of them with the ports running dry. Simulator runs of that bench (commit
2418d25, its random run on the 850 MHz design of release 1.6, seeds 1 to
10) gave 1.665, 1.643, 1.665, 1.718, 1.654, 1.675, 1.654, 1.643, 1.645 and
1.676: mean 1.664, standard deviation 0.023. One seed of that phase cannot
place the rate on either side of 1.68, and the state of the banks at the
start picks the draw; the 1.686 of releases 1.1 to 1.5 and the 1.665 of
release 1.6 are two such draws.

The window
----------

The bench of release 1.6 (eco/respin/tb.patch, and tb_plain.patch for the
grade and the derivative) measures the rate in random_rate_window. After
the shared counters' appends and 300 idle cycles, in which the list manager
links them in, the four ports are kept full of uniform increments (amounts
1 to 100) of private counters, four queued on each port at every cycle. The
window opens 2,000 cycles later and counts the accepts of 400,000 cycles;
it closes while every port still holds requests, and the refill stops only
then. The figure is printed with four decimals. The random traffic of every
opcode, with the command engine's stalls, and the final reads of every
counter follow as before. The gaps run keeps the short phase.

``make respin-random-seeds`` runs the window on seeds 1 to 10, on the
850 MHz design and on the same design with release 1.0's one-round slot
allocation (its patches without the slot-allocation patch):

====  =========  ==========
seed  release    one round
      1.6
====  =========  ==========
1     1.6826     1.5871
2     1.6852     1.5886
3     1.6863     1.5913
4     1.6839     1.5875
5     1.6838     1.5883
6     1.6837     1.5885
7     1.6816     1.5864
8     1.6822     1.5874
9     1.6849     1.5883
10    1.6862     1.5904
====  =========  ==========

Release 1.6: mean 1.6840, standard deviation 0.0016, lowest 1.6816. One
round: mean 1.5884, standard deviation 0.0015, highest 1.5913. The spread
is about a tenth of the distance of either mean from the goal.

``make respin-random-long`` runs seed 1 on the 850 MHz design and on the
metal ECO design of release 1.5 with the same bench: both give 1.6826, since
only increments run in the window and the spine and its hold inputs are the
same. ``make respin-random-long-bad`` runs it with the one-round slot
allocation, which gives 1.5871, differs from the 850 MHz design's figure
and lies below 1.68. Simulator runs outside make of the grade's and the
derivative's RTL with their bench gave the 850 MHz design's figure on each
of seeds 1 to 10, and so did release 1.1's RTL on seed 1; release 1.0's
RTL gave 1.5871.

In the benches of RT5, RGT3 and RCT3 (Verilator, with other sign-off runs
beside them) the random run took 6.0 to 8.0 s and the twelve runs 13.5 to
19.0 s together; on the final netlist it took 66 to 95 s from each start,
and every gate-level run passed on both netlists from all four starts.

Sign-off runs
-------------

The three tops ran first, with the partitions' reports of RB3, RGB1 and
RCB1, and then the three partitions, since their bench holds the same
random run and their recorded figures of it had changed. The pending rows
of the tops' random goal were removed before the runs. Every figure other
than the random run's two equals that of the run it repeats.

=======  ========================  ===========  =================  ==================  =========
run      configuration             verdict      random, updates    random mixed,       repeats
                                                a cycle (goal)     a cycle
=======  ========================  ===========  =================  ==================  =========
RT5      tce_top_respin            PASS, 29     1.6826 (>= 1.68)   1.178               RT4
RGT3     tce_top_respin_1ghz       PASS, 29     1.6826 (>= 1.68)   1.178               RGT2
RCT3     tce_top_respin_compact    PASS, 29     1.6826 (>= 1.68)   1.178               RCT2
RB4      tce_bank_respin           PASS, 28     1.6826             1.178               RB3
RGB2     tce_bank_respin_1ghz      PASS, 28     1.6826             1.178               RGB1
RCB2     tce_bank_respin_compact   PASS, 28     1.6826             1.178               RCB1
=======  ========================  ===========  =================  ==================  =========

RT5 kept +6.7 ps of setup and +18.7 ps of hold, RGT3 +15.9 and +16.3, RCT3
+55.6 and +19.0; mutants 90.0% and 70%, 90.0% and 75%, 96.7% and 75%.
RB4      kept                      PASS, 28     1.6826             1.178               +16.3.
runs/signoff.csv changed in bench_random_updates_per_cycle (1.665 to
1.6826) and bench_random_mixed_per_cycle (1.15 to 1.178) of the six, and
in nothing else.

Release run
-----------

R10 is ``make signoff`` as one command in a clone of the project, with
build/ linked to a folder under /var/cache that started empty, an empty
HOME, on 15 cores. The clone was made at commit 2418d25, and make built the
six layouts there from committed files: a first make of all six with -j3
stopped when two of its jobs wrote the 1 GHz partition's synthesis stamp at
once, and a make of each lane's two levels, the three side by side, then
built them. The six finished DEFs equal the main checkout's byte for byte.
The clone was then brought to commit 89cfb80 by git pull, which changes no
input of a layout stage, and make signoff ran there: it applied the changed
patches, redid no layout stage, signed off the six configurations in three
lanes and ran every own check of each lane. It took 135 minutes, beside
a CI run of the same commit, and ended::

  make signoff: SIGNOFF PASS at both levels of the 850 MHz design, the 1 GHz grade and the compact derivative, and every own check passed

========================  ======================================
configuration             verdict
========================  ======================================
tce_bank_respin           SIGNOFF PASS, 28 passed
tce_top_respin            SIGNOFF PASS, 29 passed
tce_bank_respin_1ghz      SIGNOFF PASS, 28 passed
tce_top_respin_1ghz       SIGNOFF PASS, 29 passed
tce_bank_respin_compact   SIGNOFF PASS, 28 passed
tce_top_respin_compact    SIGNOFF PASS, 29 passed
========================  ======================================

The record check passed in all six. The lock check had nothing to compare
in the clone, which has no lock folder beside it (N/A); it passed in the six
sign-off runs of the main checkout above. A make of several levels with -j
races on a partition's synthesis stamp, so the levels are built one make a
lane, as make signoff does. Commit 89cfb80 is tagged v1.6.
