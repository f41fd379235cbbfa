Partition first pass
====================

The first netlist of tce_bank (HAZARD_DEPTH 16, 16,798 synthesized cells) was
carried from floorplan to hand-off views on an outline of 108.000 by
143.910 um, the plan's first sketch.

============================  ==========================
figure                        value
============================  ==========================
starting utilization          53.8%
placed WNS at SS              +59.8 ps, TNS 0
trial global route            one gcell edge over by one track
clock tree                    3,740 sinks, 202 buffers, 7.9 ps skew
routed setup at SS            +62 ps (router's extraction)
routed hold at FF             +10.5 ps
router DRC                    0
final cells                   19,478, of them 280 SLVT
============================  ==========================

Two faults were found on the way. Writes to u_trigger_sram0 in the far west
column were the worst paths at +20 ps, because one weak inverter drove about
60 um of wire after legalization, so slew is now repaired again after
detailed placement. With the SRAM clock pins on the register tree the
builder put 1,422 hold buffers on the SRAM inputs; with the SRAM clock pins
taken off the tree and each SRAM given its own buffer ahead of the nearest
leaf, 572 remained.
