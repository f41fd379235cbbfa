Spare-cell base
===============

The spare-cell base is the release 1.1 design laid out anew at both levels
with spare cells, for metal-only changes. Its netlists are release 1.1's own
synthesis (the released partition's and the slot-allocation top's), and its
outlines, pin orders, partition places and feed points are the released
ones. Runs SB1 (tce_bank_spare) and ST1 (tce_top_spare) are its sign-off,
both with --record on commit 854bda7's flow (the settings of the plan,
section Spare cells and metal-only change), and both end in SIGNOFF PASS.

Spares
------

The place stage inserts the clusters after global placement and logs them:

::

    spare cells: 368 cells in 23 clusters, pitch 18.0 um
    spare cells: 208 cells in 13 clusters, pitch 22.2 um

A first top with clusters on an 18 um grid over the spine column and the
north and south bands (448 spares) put cells into the south pin band, where
the scan_en tree to the ring node's flops lost about 60 ps on the layout's
own constraints, and repair resized 5,067 cells and added 3,151 buffers on
those paths, which sign-off does not time (scan_en is held low in mission
mode). The bands are pin bands and now get no cluster, and the column's
grid is one cluster wide. The top then places 19,455 cells, fewer than
release 1.1's ECO top.

``make spare-cell-count``:

::

    level       cells  spares  ties  share  release 1.1
    partition   21574     368    23   1.7%   21239
    top         19455     208    13   1.1%   19672
    all levels 105751    1680   105   1.6%  104628

Against release 1.1
-------------------

Release 1.1's figures are the released partition's (B7) and the ECO top's
(E4) from runs/signoff.csv, and its flat timing that of make eco-flat-timing.

=====================================  ===============  ===============
figure                                 release 1.1      base (SB1, ST1)
=====================================  ===============  ===============
partition setup, SS                    +59.8 ps         +90.0 ps
partition hold, FF                     +18.2 ps         +17.8 ps
partition cells                        21,239           21,574
partition power                        31.19 mW         31.20 mW
partition leakage (TT)                 0.786 mW         0.788 mW
partition IR drop                      0.53%            0.53%
top setup, SS                          +58.2 ps         +59.2 ps
top hold, FF                           +17.5 ps         +18.8 ps
top cells                              19,672           19,455
whole design power                     129.51 mW        129.46 mW
top IR drop                            1.14%            1.14%
flat setup, four placements            +43.8 ps         +57.4 ps
flat hold, four placements             +18.4 ps         +18.1 ps
cells, all levels                      104,628          105,751
longest chain                          3,914 (chain 8)  2,290 (8.4% over the mean)
idle standard-cell power               2.1%             2.1% (0.83 of 38.97 mW)
SLVT share, all levels                 2.6%             3.1%
=====================================  ===============  ===============

The spares' leakage is 2 uW a partition at the typical corner, since
their inputs are tied. The top's chains are balanced as the 1 GHz grade's:
chains 0 to 8 hold 2,290 flops each, chain 9 (ring) 519, and all 21,129
scan flops shift through (make spare-scan-shift), which closes the open
point of the 850 MHz grade's long chain 8.

Own checks
----------

Each passed on the base: spare-lec (the finished partition against release
1.1's RTL, equivalent), spare-flat-timing and its bad case, spare-scan-shift
with the chain balance, spare-vt-share, spare-idle-power (544 s),
spare-check-floorplan, spare-check-power-sources, spare-cell-count and its
bad case (a bound of 0.5% fails at both levels). The base's RTL checks are
release 1.1's (eco-xcheck, eco-window-peak), since its RTL is the same.

Sign-off
--------

::

    SIGNOFF PASS tce_bank_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The structure, equiv and gatesim checks take the tied spares, the spare
flops with their clocks tied and the unloaded spare outputs without a
listed exception.
