ECO layout of the slot allocation
=================================

The ECO starts from the routed and filled release 1.0 top
(build/tce_top/finish) and keeps the partitions' released views. Synthesis
of the patched RTL gives the new netlist (``make eco-synth``), and
flow/eco/netlist_patch.py turns the release netlist into it by network edits
(``make eco-patch``). flow/eco/layout.tcl applies them to the routed database
(``make eco-layout``, 35 s at four threads).

The first patches reused any release net whose simulated values matched a
net of the new netlist. With per-variable biases in the vectors, a term such
as a register gated by a rare condition matched the plain register, and
independent seeds found 36 to 762 mismatches on the op_data and queue
registers. The patch now takes every changed register input's whole cone
from the new netlist and shares only registers, ports and partition pins by
name. Its self-check and three further seeds pass with no mismatch (``make
eco-patch-check``), and the sign-off equivalence and RTL checks pass on the
final layout. The cost is size: 11,140 cells are added for 2,664 changed
register inputs, against 1,607 more cells in synthesis.

==========================================  =========  ==========
stage version (flow timing after extraction)  setup     hold
==========================================  =========  ==========
release 1.0                                  +69.9 ps   +19.8 ps
new cells at their pins' centroid            -210.3 ps  +19.9 ps
spread by incremental placement, locked      -59.4 ps
rest
new registers spread over the tree's leaves  -39.9 ps   +19.1 ps
==========================================  =========  ==========

A second repair at global route gave -40.5 ps, restructuring -190.9 ps and a
denser spread -58.3 ps, so none was kept. The worst path runs from u_bank0's
hold pin (456 ps after the clock) through about 30 levels of new logic to a
port's order count. The patched RTL's synthesis already ends at -29.6 ps with
ideal wires in the layout's timing, so the miss is in the logic depth of the
two rounds behind the hold input, as review finding R22 expected.

Sign-off run E2 of tce_top_eco on this layout (commit b08c52b's flow):

::

  FAIL  slack   setup/func/SS: -0.039667 ns, u_bank0/hold to
                u_spine.g_port[3].u_ingress.order_count[3]$_SDFF_PP0_/D;
                682 of 8372 endpoints miss, by 5.88 ns in all
  FAIL  clocks  slew/func/TT: 81.028 ps (at most 60),
                u_spine.u_arbiter.losses[9]$_SDFFE_PP0P_/CLK; 29 of 4005 pins over
  FAIL  levels  tce_bank: no run of its own has judged this GDS
  FAIL  record  runs/signoff.csv has no row for tce_top_eco
  PASS  frozen  6 of 6, with 6,192 removed and 367 moved cells listed
  PASS  equiv, rtl, routing, lvs, drc, placement, electrical, power, ir,
        bench, coverage, mutants (93.3% and 90%), goals
  SIGNOFF FAIL tce_top_eco: 27 passed; failed: slack, clocks, levels, record

=======================  ==========  ==========
figure (run E2)          release     ECO
=======================  ==========  ==========
cells added              n/a         13,265
cells removed            n/a         6,192
cells resized            n/a         3,015
cells moved              n/a         367
nets rerouted            n/a         25,328
top placed cells         17,900      24,973
setup slack, SS          +96.9 ps    -39.7 ps
hold slack               +19.4 ps    +18.2 ps
random updates a cycle   1.570       1.686
=======================  ==========  ==========

Not closed: setup and the clock-pin slew of the new registers. Closing setup
needs a shallower arbiter (for example the hold input applied as a late mask
on the final grant, or urgency taken from registered queue counts) and
therefore another RTL patch, its review and a new run. The new age registers
need a buffer of their own on the gated tree. Not run on the ECO layout: flat
timing, scan shift, the four-state reset run, SLVT share, idle power, the
window peak and the floorplan checks.
