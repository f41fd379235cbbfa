Window depth and outline
========================

A hazard window entry is allocated at the lookup in bank cycle 1 and retired
when its write-back lands, a few cycles later. At one operation every two
cycles no more than a few entries are ever valid, and the window assertion
(an operation that misses always finds a free entry) held at depth 8 in the
unit bench, including back-to-back firing and the list-manager episodes.
Each entry costs about 300 cells. Depths of 16 and 24, which would bring the
partition nearer the planned 22,000 cells, add entries that no traffic can
fill, so the smallest accepted depth was chosen.

=====================  ===========  ===========
figure                 depth 16     depth 8
=====================  ===========  ===========
synthesized cells      16,798       13,524
registers              3,859        3,022
placed cells           18,587       15,242
=====================  ===========  ===========

The smaller netlist started at 50.4% utilization on the 108 um outline. The
outline was narrowed to 102.384 um (237 sites of 0.432 um, keeping the
mirrored copies on the top's grid) and starts at 53.2%. The height stays at
143.910 um, set by the SRAM columns, so the aspect is 1.41.

=====================  ===========  ===========
figure                 108.000 um   102.384 um
=====================  ===========  ===========
starting utilization   50.4%        53.2%
placed utilization     51.3%        54.0%
routed setup at SS     +91.6 ps     +84.3 ps
routed hold at FF      n/a          +11.7 ps
=====================  ===========  ===========

Figures are from the flow's own timing after each stage.
