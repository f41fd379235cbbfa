1 GHz grade, trial
==================

Both levels were synthesized at 1.000 ns with the grade's constraints and
laid out on the frozen floorplans with the 850 MHz grade's flow unchanged,
to see where the slack goes before any fix was chosen. The partition was
built once (run G1), the top twice (G1, then G2 with the two fixes below).
Path classes come from ``flow/scripts/path_classes.tcl`` on the finished
layouts, at the slow corner in mission mode with extracted parasitics, scan
flops, clock gates, 5% OCV and 35 ps of uncertainty in. The top is timed
there with the grade partition's slow view.

Synthesis
---------

Synthesis met the period by its own estimate at both levels, with the
slot-allocation patch in the spine and RVT and LVT cells only::

  tce_bank  17930 cells, 4280 of them registers; the clock of 1000 ps is met with 8 ps to spare
  tce_top   15350 cells, 4029 of them registers; the clock of 1000 ps is met with 1 ps to spare

The latest estimated paths were the counter loop's add (update_state to
result_fire_word) and the ingress ready path between ports.

Partition
---------

The partition closed in the flow at the first attempt: +24.1 ps setup and
+18.6 ps hold after routing, in the flow's layout timing, 21,264 cells
placed (21,239 in the 850 MHz grade). No class fails in mission mode::

  class                     slack ps failing launch ps levels   cell ps   wire ps
  register -> register          23.8       0     342.5     23     815.7       2.1  u_list_manager.known_threshold -> state
  sram -> register              31.3       0     537.1     16     587.6      13.2  u_trigger_sram0 rd_out -> cursor_entry
  port -> register              31.8       0     819.2      8     311.7       7.4  op_valid -> u_intake.intake_op
  register -> sram              51.1       0     334.6     18     769.7      18.8  correct_id -> u_trigger_sram3 addr_in
  register -> port              79.6       0     354.3      5     199.5      24.6  write_word -> scan_out[0]

  counter loop stage                slack ps launch ps levels   cell ps   wire ps
  2 counter SRAM data to syndrome       67.5     534.8      8     565.7      10.9
  3 correction to update               106.1     328.7     13     701.4      45.1
  3 correction to head read             51.1     334.6     18     769.7      18.8
  4 add, compare and pop                50.7     356.4     13     768.4      12.3
  4 head entry to result                84.6     537.1     10     555.8      10.2
  write-back to counter SRAM           502.7     379.3      5     281.9      21.4

The SRAMs' data leaves 535 ps into the cycle, 295 ps of it the memories'
clock branch and 240 ps the macro (218 ps and the 10% derate). Wire is under
50 ps on every path, so the loop is bound by cell delay, not by placement.
The list manager's threshold compare is the deepest path (23 levels).

Top
---

G1's routed top failed the flow's layout timing by 41.3 ps (tns -2,692 ps),
every failing path from scan_en to a ring-node flop. Layout times scan_en at
the core period, with the request budget as its input delay, so that hold
repair sees the shift paths. At 451 ps of a 1,000 ps cycle its fan-out to
the 111 ring-domain flops does not fit, and the repair spent the route stage
on it. Sign-off holds scan_en low in mission mode and times it at the shift
clock, so that budget has no requirement behind it. In mission mode the
only failing path was a partition scan output straight to its port::

  class                     slack ps failing levels   cell ps   wire ps  worst path
  partition -> port             -5.5       1      3     120.8      22.6  u_bank1/scan_out[0] -> scan_out[2]
  port -> register              34.9       0     12     375.4      26.4  req2_valid -> g_port[2].u_ingress.port_data
  partition -> register         55.2       0     16     540.5      76.4  u_bank0/hold -> u_arbiter.bank_op_data
  register -> register         106.7       0     16     663.8      32.9  g_port[1] order_count -> g_port[3] queue_data

The partition's scan output leaves late in the cycle (its own 550 ps budget),
and the top's 451 ps output budget left 5.5 ps too little for the three
buffers from the partition edge to the pin.

G2 gives scan_en no input delay in the grade's layout constraints at the
top, and ends each partition core chain on a segment of 195 spine flops
(the balanced chains of the plan, section 1 GHz grade). The second change
also removes G1's failing path, since each scan output port is now driven by
a spine flop. G2's flow timing after routing is +39.6 ps setup and +14.9 ps
hold, and no class fails in mission mode::

  class                     slack ps failing launch ps levels   cell ps   wire ps
  port -> register              39.6       0     854.1     11     382.0      15.6  req3_valid -> g_port[3].u_ingress.port_data
  partition -> register         50.7       0     635.4     19     594.4      22.2  u_bank0/hold -> g_port[3].u_ingress.order_count
  register -> register         130.9       0     523.1     17     619.3      21.9  g_port[2] count -> g_port[1] second_entry
  register -> port             142.7       0     524.5      4     157.5      56.9  g_port[0] ready -> req0_ready

=====================  ========  ========  ========  =========
figure                 G1 top    G2 top    partition  850 MHz
=====================  ========  ========  ========  =========
layout setup, routed   -41.3 ps  +39.6 ps  +24.1 ps
layout hold, routed    +14.4 ps  +14.9 ps  +18.6 ps
mission mode, SS       -5.5 ps   +39.6 ps  +23.8 ps
cells placed           17,960    17,960    21,264     17,900 / 21,239
SLVT over all levels             2.0%                 2.7%
=====================  ========  ========  ========  =========

Decision
--------

The grade closes by implementation. The RTL stays as released, so the
latency stays 10 cycles and equal for every bank, and no grade-only RTL
change is needed. The hold-into-grant path, which the plan counted as the
tightest, keeps 50.7 ps, and the counter loop at least 50.7 ps. Sign-off of
G2 follows in the grade's sign-off record.
