Slot allocation ECO, third attempt
==================================

The second attempt (eco_03_second_attempt.rst) signed off its layout, but
its rule has no wait bound while the partitions' holds are free, so release
1.1 was not cut. This attempt changes the rule so that a bound can be
proved, and keeps the second attempt's netlist patch and layout script with
two repairs. Every figure below is from the build folder of the commit that
records run E4, unless a round names another.

Rule
----

Round 1 kept the hold out of the rounds and gave each port an order of the
banks that it accepted least recently, dropped matches included, so that
banks whose holds rise in turn cannot keep a port. The formal check of the
arbiter then found no loop of the second attempt's kind, but working the
case of three banks that want one port shows that no rule of this kind has
a bound. The arbiter chooses its match before the present hold is known. If
that bank's hold rises in the same cycle the match is dropped, and each
other bank in the rounds counts a loss for its head, since its hold is low
in this cycle and the one before. The dropped bank returns one cycle later,
so two banks are always in the rounds and the losses grow by one every
cycle, whatever the rule chooses. The round was stopped before synthesis.

Round 2 put the present hold back into the rounds, as release 1.0 had it.
To keep the late hold shallow, every pick and accept is written as a choice
of the first request in an order formed from registers and queue terms
alone (classes, pointers and port orders), and the hold masks each bank's
offers. A port took the bank that it accepted least recently among every
offer. ``make slot-proof`` proves by k-induction that a head is granted
within 22 eligible cycles: it ages after 7 losses, and from then on a
ranking of the bank pointer's distance to the head's port and the banks
ahead of the head's bank in each port's order falls in every eligible cycle
without a grant, from at most 3 + 4 x 3 = 15. The random run gave 1.668
updates a cycle, below the goal of 1.68, because the order changed which
bank a port takes among equal offers.

Round 3 is the rule of this layout. A port keeps the order for aged heads
only and takes the rest round-robin, as before. The proof is unchanged (the
ranking counts only aged offers), the random run gives 1.686 with every
accept cycle equal to the cycle model's (``make model-slot``), and the
bench's largest wait is 8 eligible cycles in 12 runs (``make slot-wait``,
limit 22). ``make slot-proof`` also proves, on the four patched port
ingresses with the arbiter, the behaviour of the queues that the bound
assumes.

=======================================  =========  =========  =========
figure                                   round 1    round 2    round 3
=======================================  =========  =========  =========
wait bound, formal check                 none       22         22
random updates a cycle (bench, model)    n/a        1.668      1.686
largest bench wait, eligible cycles      n/a        8          8
synthesis, own timing, aim 0.90          n/a        +98.2 ps   +88.8 ps
synthesis netlist, layout timing, worst  n/a        +228.1 ps  +226.8 ps
the same, from the partitions' hold      n/a        +304.3 ps  +303.4 ps
ECO layout, flow timing, setup           n/a        +64.5 ps   +43.8 ps
ECO layout, flow timing, hold            n/a        +14.0 ps   +18.4 ps
=======================================  =========  =========  =========

At the second attempt's aim of 0.93, round 2 left 35.8 ps in synthesis's own
timing, short of the 40 ps asked for before layout, so synthesis now aims at
0.90. Synthesis sees the partitions' hold outputs as free inputs, so
``make eco-synth-timing`` times the synthesis netlist in the layout's timing
with ideal wires and the partitions' slow views, which hold the hold output
until about 456 ps. Round 3's netlist has 15,194 standard cells, 853 more
than the release's 14,341.

Patch
-----

Round 2 removed the four port pointers, which the patch had not done
before. The patch stopped twice: a removed register's clock was looked up
after its removal, and logic still reading the removed registers left nets
without a driver. Removed registers now go after the cuts are matched, on
the released function, and their logic loads are tied low until the fixes
replace or sweep them (39 pins, one kept low by a tie cell). The layout then
stopped because four removed flops stood in pairs in chain 8, and the chain
was bypassed one flop at a time onto a removed net. Flops in a row are now
passed as one. Round 3 keeps the pointers, so it removes no register.

================================================  ==========
figure (build/tce_top_eco/patch/patch.json)       round 3
================================================  ==========
kept nets of the references                       68
released nets driven from the patched reference   57
nets proved equal and reused as cut points        344
observed points proved equal                      4,678 of 4,678
cells added by the patch (72 registers)           1,476
cells removed                                     610
synthesis growth of the spine                     853
================================================  ==========

The patch adds 1.73 times the synthesis growth, under twice it. The 4,678
observed points come to 4,661 distinct pairs of nets, each proved by SAT,
and the self-check and ``make eco-patch-check`` find no mismatch on four
seeds of vectors.

Layout
------

The layout script is the second attempt's. The 72 new registers get six
leaf buffers of their own on the arbiter's gated clock, and the new cells
stand where the arbiter's removed cells stood, in the spine column
(doc/images/tce_top_eco_cells.png). Clock arrival of the new registers
against the arbiter's 312 released registers: 7.3 ps later on the mean at SS
(spread 20.3 ps) and 3.4 ps at FF (11.7 ps), from
build/tce_top_eco/check/new_register_skew.txt.

==========================================  ==========
figure (build/tce_top_eco/finish)           round 3
==========================================  ==========
cells added, of them repair and clock       2,382, 906
cells removed                               610
cells resized                               5,296
cells moved                                 281
chain 8 flops                               3,914
router and antenna violations               0, 0
==========================================  ==========

Sign-off
--------

A first sign-off of this layout failed equiv, with 2,712 registers'
next states differing: ``make eco-gds`` does not remake the ECO's synthesis
netlist, which still held the second attempt's. ``make signoff`` remakes it
first. Run E4, ``signoff run signoff/tce_top_eco.toml --record`` after
``make eco-synth``, on the same layout:

::

  PASS  frozen     6 of 6, placement: frozen.except allows 891 changes
  PASS  equiv      6 of 6
  PASS  slack      42 of 42 (setup +58.2 ps, hold +17.5 ps)
  PASS  clocks     16 of 16
  PASS  levels     1 of 1
  PASS  mutants    93.3% all (28 of 30), 90% control (18 of 20)
  PASS  goals      5 of 5 (random 1.686 updates a cycle, at least 1.68)
  SIGNOFF PASS tce_top_eco: 30 passed; not applicable: antenna, rebuilt,
  faults, record

The own checks on the same layout: flat timing over both levels with the
four placements and port paths (setup +43.8 ps, hold +18.4 ps at FF), scan
shift through every chain (chain 8 holds 3,914 flops), the four-state reset
runs, SLVT 2.6% of all levels, idle power 2.1% of the workload, window peaks
2 and 3, the floorplan rules against the frozen outline, and the layout
check.

=======================  ==========  ==========  ==========
figure                   release     run E3      run E4
=======================  ==========  ==========  ==========
setup slack, SS          +96.9 ps    +16.3 ps    +58.2 ps
hold slack               +19.4 ps    +21.0 ps    +17.5 ps
random updates a cycle   1.570       1.685       1.686
wait bound               none        none        22, proved
cells added              n/a         4,174       2,382
cells removed            n/a         524         610
cells resized            n/a         5,826       5,296
cells moved              n/a         434         281
top placed cells         17,900      21,550      19,672
=======================  ==========  ==========  ==========

The frozen table lists the 610 removed and 281 moved cells by name, written
by ``make eco-frozen`` from the layout's report. Their names are those of
the released netlist (``_15176_``, ``rebuffer1541``), which no pattern
covers without also covering unchanged cells.

Not checked: no directed bench case checks that a bank is served in the
cycle in which its hold falls (the cycle model's test does), and the
bench's model takes the pointers and port orders after a reset as unknown,
so the first contended grants after a reset are not checked exactly. The
bound of 22 is proved, and the largest wait that any run or search reached
is 8. Whether a wait between 9 and 22 can occur is not decided.
