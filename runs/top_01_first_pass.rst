Top first pass
==============

The top was carried from floorplan to GDS on the partition's abstract and
timing views. The die follows from the partition outline and came to
228.960 x 315.900 um, with the partitions' origins snapped to 0.432 um in x
and 2.16 um in y so that the mirrored copies keep rows, tracks and pins on
the top's grid; that snapping makes the plain channel 5.13 um.

============================  ==========================
figure                        value
============================  ==========================
placed setup at SS            +95.4 ps, TNS 0
after the clock tree          setup +59.4 ps, hold +10.0 ps
routed                        setup +111.4 ps, hold +9.7 ps, 0 DRC
flat timing, func             setup +87.1 ps, hold +9.7 ps at FF
partition clock pins at SS    214 to 246 ps, within 1.3 ps of each other
============================  ==========================

A delay buffer on the spine tap, to bring the spine's registers level with
the partitions' flops at SS, took flat hold at FF to -5.7 ps, because the
partitions' latency scales more across corners than the top's wire-heavy
tree, so it was removed. The M5 strap pitch in the spine rows was halved to
2.7 um after the north band's rails dropped 3.2% in the router's own drop
estimate.

The first whole sign-off run of the top then failed three checks:
crossings (the spine's ring-node crossings unlisted, and the pin resets
reaching the partitions' reset pins, which the reset scheme takes for
ordinary loads), equivalence and the RTL comparison (u_bank0/scan_in[2]
moved behind the spine's ring flops by the stitching). Chain 9 now ends on
the spine's ring flops, after the partitions' ring chains, and the crossings
are listed with the partitions' own reset synchronizers taken from their own
sign-off.
