Slot allocation ECO, second attempt
===================================

The first attempt (eco_02_layout.rst) missed setup by 39.7 ps, from the
partitions' hold input through both allocation rounds, and re-implemented a
third of the spine: 13,265 cells added and 6,192 removed for an arbiter that
synthesis grows by 1,607 cells. This attempt changes the arbiter, the
synthesis aim, the netlist patch and the layout script. Every figure below is
from the build folder of commit f307f99 unless a round names another.

Arbiter
-------

Round 1 kept the rule and let the present hold mask only the final grant, so
that hold no longer passed through the rounds. Synthesis at the released aim
still missed by 32.8 ps in its own estimate of the layout, the latest path
from a port's queue count through both rounds to another port's order count.
The bench then failed ``make slot-wait`` in 4 of 12 runs (random 60, gaps 54,
resets 49, turns 42 eligible cycles against 32): a held bank took part in
every cycle of its hold, its port accepted it, and the match was dropped.

Round 2 read the hold of the cycle before from a register in the arbiter, so
a held bank takes part only in the first cycle of its hold. ``make
slot-wait`` passed (largest 11), and the cycle model repeated every accept
cycle of the patched random run at 1.685. The formal check of the arbiter
(tests/slot_proof) then found a wait without end. A port whose other banks
raise their hold in alternate cycles accepts a dropped match in every cycle,
its pointer stays, and the watched head counts no loss, so it never ages.
With every hold low it reached a wait of 17, because a head whose bank goes
unserved counted no loss either.

Round 3 is the rule of this layout. Pointers move past every first-round
match, a dropped one included, and a head counts a loss in every eligible
cycle without a grant. The cycle model repeats every accept cycle of the
patched random run (``make model-slot``), and the bench's largest wait is 8
in 12 runs (``make slot-wait``). The formal check proves that a head's loss
count equals its wait up to 7, but still reaches a loop without a grant: an
aged head's port accepts, in alternate cycles, an aged head of a bank whose
hold then drops the match, and a third bank's dropped match moves the port's
pointer back between them. Repeated, the loop gives a wait of 67 eligible
cycles (``make slot-proof-starve``), so ``make slot-proof`` fails and no
bound is stated. With every hold low the check is undecided.

=====================================  =========  ==========  =========
figure                                 round 1    round 2     round 3
=====================================  =========  ==========  =========
random updates a cycle (model, trace)  1.686      1.685       1.685
largest bench wait, eligible cycles    60         11          8
wait found by the formal check         n/a        no end      no end
synthesis, latest slack at aim 1       -32.8 ps   n/a         n/a
synthesis, latest slack at aim 0.93    +74.2 ps   +83.7 ps    +60.4 ps
=====================================  =========  ==========  =========

Synthesis of the patched top now aims at 93% of the period (SYNTH_AIM in
tools/synth.tcl, 1 for the release). At the released aim the first
attempt's RTL also ends at -29.6 ps, and at 0.93 at +77 ps, for 15,968 cells
against 15,952. The round 3 netlist has 15,897 cells, 1,556 more than the
release's 14,341, and its latest path in synthesis's estimate of the layout
(build/tce_top_eco/synth/paths.txt, estimated wires included) runs from a
head's age through both rounds to a port's order entry with 60.4 ps to spare.
No path through the arbiter has less.

Patch
-----

Copying every changed register input's whole cone, the first attempt's
method, is replaced by a cut at nets proved equal. Two reference netlists are
synthesized with the grant of each port and bank, and the ingress terms
formed from it (next_count, order_slot and order_pop), kept by name: one of
the released RTL at the released aim, one of the patched RTL
(``make eco-reference``). flow/eco/netlist_patch.py then

1. finds the released nets that equal each kept net of the released
   reference, proposed by 64-bit vectors and decided by SAT (CaDiCaL through
   python-sat, registers matched by name, ports and partition outputs free,
   scan_en and test_mode held low), and drives the first of each buffer chain
   from the patched reference's net of that name;
2. copies the cone of every input that still differs, and of the new
   registers, down to the nearest nets that SAT proves equal to a released
   net;
3. proves every observed point (register inputs, clock-gate enables,
   partition inputs and outputs) of the patched netlist equal to the patched
   reference by SAT, and rebuilds any point that is not proved.

With proved cut points but no kept net, every ingress and arbiter point had
to be rebuilt, and 7,509 cells were added (round 1). With the grant alone
kept, 2,262 cells were added in round 2 and 2,170 in round 3, but the order
counts were rebuilt from the new synthesis and missed setup after routing.
With the ingress terms kept as well:

================================================  ==========
figure (build/tce_top_eco/patch/patch.json)       round 3
================================================  ==========
kept nets of the references                       68
of them without an equal released net             12 (order_slot bits 1 to 3)
released nets driven from the patched reference   57
nets proved equal and reused as cut points        647
cut proofs: proved, refuted, undecided            695, 172, 0
observed points rebuilt after the cut             157
observed points proved equal                      4,658 of 4,658
cells added by the patch (52 registers)           2,028
cells removed                                     524
pins rewired                                      334
synthesis growth of the spine                     1,556
================================================  ==========

The patch adds 1.30 times the synthesis growth. Of the points rebuilt, 105
are queue data inputs whose enable the release formed from arbiter terms
that are no kept net, and 16 are the arbiter's pointers. ``make
eco-patch-check`` compares the patched netlist with the patched reference on
three further seeds of vectors (no mismatch), and sign-off's equiv and rtl
checks prove the final layout.

Layout
------

flow/eco/layout.tcl applies the patch to the routed release database, spreads
the new cells by incremental placement with every released cell locked, and
gives the 52 new registers five leaf buffers of their own (BUFx12f), each a
sibling of the released leaf nearest its group of up to 12, on the arbiter's
gated clock. The new cells stand over the arbiter's removed cells along the
spine column (doc/images/tce_top_eco_cells.png, ``make eco-picture``): added
cells span x 90 to 166 um and average y 130 um, removed cells x 116 to 134 um
and y 123 um.

After the first route setup missed by 4.7 ps (round 2, grant kept), 25.9 ps
(round 3, grant kept) and 5.6 ps (round 3, ingress terms kept too), on paths
into the order counts. A second repair on the extracted layout, followed by
an incremental route of the touched nets, is now part of the stage. It took
round 2 to +11.5 ps, round 3 with the grant alone to -20.9 ps, and the final
form to:

==========================================  =========  ==========
stage (flow timing, round 3)                 setup      hold
==========================================  =========  ==========
release 1.0                                  +69.9 ps   +19.8 ps
after the patch, before repair               -218.6 ps  +3.1 ps
after repair, global and detailed route      -5.6 ps    +8.2 ps
after the routed repair round                +7.8 ps    +21.4 ps
==========================================  =========  ==========

Clock arrival of the new registers against the arbiter's 312 released
registers (build/tce_top_eco/check/new_register_skew.txt, ``make
eco-check``): 7.9 ps later on the mean at SS (spread of both sets 20.5 ps)
and 3.9 ps at FF (11.4 ps).

Sign-off
--------

Run E3, ``signoff run signoff/tce_top_eco.toml --record`` on this layout:

::

  PASS  frozen     6 of 6, placement: frozen.except allows 958 changes
  PASS  equiv      6 of 6
  PASS  slack      42 of 42 (setup +16.3 ps, hold +21.0 ps)
  PASS  clocks     16 of 16
  PASS  levels     1 of 1
  PASS  mutants    93.3% all (28 of 30), 90% control (18 of 20)
  PASS  goals      5 of 5 (random 1.685 updates a cycle, at least 1.68)
  SIGNOFF PASS tce_top_eco: 30 passed; not applicable: antenna, rebuilt,
  faults, record

The own checks on the same layout: flat timing over both levels with the four
placements and port paths (setup +7.8 ps, hold +18.5 ps at FF), scan shift
through every chain (chain 8 holds 3,894 flops), SLVT 2.6% of all levels,
idle power 2.1% of the workload, window peaks 2 and 3, the floorplan rules
against the frozen outline, and the layout check (no rule or antenna
violation, no electrical line).

=======================  ==========  ==========  ==========
figure                   release     run E2      run E3
=======================  ==========  ==========  ==========
setup slack, SS          +96.9 ps    -39.7 ps    +16.3 ps
hold slack               +19.4 ps    +18.2 ps    +21.0 ps
random updates a cycle   1.570       1.686       1.685
cells added              n/a         13,265      4,174
cells removed            n/a         6,192       524
cells resized            n/a         3,015       5,826
cells moved              n/a         367         434
top placed cells         17,900      24,973      21,550
=======================  ==========  ==========  ==========

The layout adds 4,174 cells: the patch's 2,028, five clock leaves and 2,141
of repair, most of them buffers and resized drivers on the long spine
column, where the new logic meets the released queues. The frozen table
lists the 524 removed and 434 moved cells by name, written by ``make
eco-frozen`` from the layout's report; their names are those of the released
netlist (``_15122_``, ``rebuffer1541``), which no pattern covers without
also covering unchanged cells, so none was used.

Release 1.1 is not cut from this layout, because the rule has no wait bound
while the holds are free. A change of the rule alone cannot give one. With
the match formed without the present hold and the grant masked by it, a hold
strategy over three cycles defeats every rule: raise the hold of the bank
that the port was matched to, then every hold, then none. In the first cycle
two heads of one port are eligible, the port takes one and the match is
dropped, so the other counts a wait, and nothing is ever granted. An
exploratory proof with the match as a free input passes this by induction,
and the same inputs hold the present rule, a pointer of its own for the aged
class, aged heads served oldest first, and a skip of a dropped aged bank
without a grant for 300 cycles (waits of 93). These runs were not kept in the
project.

A further attempt therefore needs a property of the partitions' hold as well
as a rule: if a hold is never low for a single cycle, aged heads served
oldest first have a finite bound by argument (the oldest aged head of a port
and bank is granted in any cycle in which it counts a wait, proved in that
exploration), though a proof of N needs a ranking invariant still to be
found, and the present rule still loops at a gap of two and three cycles.
The partition's hold is a register set while the list manager works or the
fire queue holds 11 entries or more, and the fire-queue term can fall for a
single cycle, so the partition would have to keep its hold low for at least
two cycles once it falls. That is a change of the released partition. The
patch, layout and sign-off steps of this record would apply unchanged.

Open besides: the random rate below the queue model's 1.71, and the size of
the layout repair, which this record gives without a breakdown by cause.
