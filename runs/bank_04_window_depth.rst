Window depth set by size
========================

HAZARD_DEPTH is the design's one sizing parameter, and the requirements
accept 8 to 24 entries after trial synthesis. It was 8 in runs B2 to B5,
which left all levels at 85,033 placed cells against the planned 103,000.
The depth is now the one, inside that range, whose layout brings the placed
count of all levels nearest the planned size.

The partition was synthesized at depths 17 to 21. Each entry adds 104
registers and about 380 cells. Depths 18, 19 and 20 were then carried to
the finished layout of both levels, each on an outline that starts near 53%
utilization (the height, pin places and memory columns unchanged). Placed
counts are standard cells without fill, tap or decap, from the finish
stage's DEF.

=====================  ========  ========  ========  ========  ========  ========
figure                 depth 8   17        18        19        20        21
=====================  ========  ========  ========  ========  ========  ========
synthesized cells      13,501    17,031    17,554    17,916    18,055    18,564
registers              3,022     3,968     4,072     4,176     4,280     4,384
outline width (um)     102.384   n/a       111.024   112.320   112.752   n/a
starting utilization   53.2%     n/a       53.2%     52.9%     53.1%     n/a
partition as placed    16,263    n/a       20,659    21,117    21,149    n/a
of which hold buffers  972       n/a       1,197     1,212     1,158     n/a
spine as placed        19,981    n/a       19,058    19,270    18,925    n/a
all levels as placed   85,033    n/a       101,694   103,738   103,521   n/a
against 103,000        -17,967   n/a       -1,306    +738      +521      n/a
routed setup at SS     +112.5    n/a       +69.9     +66.8     +51.2     n/a
routed hold at FF      +9.1      n/a       +19.2     +17.9     +15.9     n/a
=====================  ========  ========  ========  ========  ========  ========

Depth 8 is run B5 (sign-off figures). The other routed slacks are the
flow's own, in ps, after extraction in the route stage.

Depth 20 is nearest, so HAZARD_DEPTH is 20. A straight line through runs B1
and B5 (about 400 placed cells an entry) had pointed to 19; the layouts at 19
and 20 differ by only 32 partition cells, because depth 20 synthesized with
fewer buffers on the lookup compare (synthesis slack -0.4 ps at 20 against
-8.0 ps at 19) and needed fewer hold buffers. Both are within 1% of the
planned size.

The partition outline is 112.752 um (261 sites of 0.432 um) by 143.910 um,
aspect 1.28, starting at 53.1% utilization. The pins keep their places
along the spine-facing edge, which moves east with the width, and the three
memory columns stay on the west edge, since the new width adds room only for
logic. The top die follows at 249.696 by 315.900 um. These outlines and both
pin orders were frozen (flow/frozen/) from the placed layouts of commit
4179f63.

The trial layouts above were built in a build folder that was not emptied
between depths. Depths 19 and 20 were built again from an empty folder at
commit 179c2df (depth 19 on its own 112.320 um outline, in a scratch copy),
with placed counts from the finished databases, tap, fill and decap cells
aside:

=====================  ========  ========
figure                 19        20
=====================  ========  ========
partition as placed    20,719    21,239
spine as placed        19,102    17,900
all levels as placed   101,978   102,856
against 103,000        -1,022    -144
=====================  ========  ========

Depth 20 stays nearest. The spine's count moves by about 1,200 cells
between the two layouts although its logic is the same, because its repair
buffers follow the placement of the long column nets.
