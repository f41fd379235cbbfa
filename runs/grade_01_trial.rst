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

Runs G1 and G2 of the top were not the grade's design. The grade's make
rules called the top's stages in a sub-make that took TOP_NETLIST and the
partition's views from the environment, where the 850 MHz grade's values
stood, so both runs laid out the released spine (without the slot-allocation
patch) against the 850 MHz partition's views. The rules now name every
variable that the top's rules export (grade_top_vars in flow/grade.mk), and
run G3 onwards is the grade's own top, in the closure record. Two findings
of G1 and G2 do not depend on the netlist and were kept.

G1's routed top failed the flow's layout timing by 41.3 ps (tns -2,692 ps),
every failing path from scan_en to a ring-node flop. Layout times scan_en at
the core period, with the request budget as its input delay, so that hold
repair sees the shift paths. At 451 ps of a 1,000 ps cycle its fan-out to
the 111 ring-domain flops does not fit, and the repair spent the route stage
on it. Sign-off holds scan_en low in mission mode and times it at the shift
clock, so that budget has no requirement behind it. In mission mode the
only failing path was a partition scan output straight to its port
(u_bank1/scan_out[0] to scan_out[2], -5.5 ps), which leaves the partition
late in the cycle under its own 550 ps budget.

G2 gave scan_en no input delay in the grade's layout constraints at the
top, and ended each partition core chain on a segment of spine flops (the
balanced chains of the plan, section 1 GHz grade), so that each scan output
port is driven by a spine flop. Both misses were gone (+39.6 ps setup and
+14.9 ps hold in the layout's timing after routing), and both changes stay.

Decision
--------

The partition closes by implementation at the first attempt, and its RTL
stays as released. The top needs closure work on its own netlist, in the
grade's closure record.
