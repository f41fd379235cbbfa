Spine growth in layout
======================

Synthesis gives the spine 14,341 cells (14,339 without its two tie cells),
and the routed top of run T3 holds 19,981, so the layout adds 5,640.
``make top-spine-growth`` reads the top's database of every stage and sorts
each cell that synthesis did not make by the command that named it, the
hold buffers by the path that they sit on and the repair buffers by the net
that they serve, counted from its driver through any added buffers (long
nets reach 50 um or more with 16 sinks or fewer, fan-out trees have more
sinks). A cell is placed by its centre: the north band lies above the
northern partitions, the south band below the southern ones, the channel
between them, and the spine column between the west and east partitions.
Placement made 3,388 cells, the clock tree stage 1,546 and routing 1,327.

==========================================  =====  ======  =======  =====  =====
kind (run T3)                               north  column  channel  south  total
==========================================  =====  ======  =======  =====  =====
setup and slew repair, long nets               72   1,508       32      1  1,613
setup and slew repair, fan-out trees           61     853       22     25    961
setup and slew repair, short nets              14     198        1      0    213
hold buffers, scan shift paths                 54     957       24     20  1,055
hold buffers, port paths                      169     271        0      9    449
hold buffers, between spine registers           5      49        0    147    201
hold buffers, partition-pin paths               0       9        0      6     15
port buffers                                  351      44        0     76    471
scan enable tree                               63     275        2     36    376
clock tree                                     28     200       31     20    279
rebuilt logic and tie cells, net                0       8        0      0      7
total                                         817   4,372      112    340  5,640
==========================================  =====  ======  =======  =====  =====

The tie cell that the chain stitching removes was never placed, so the
last row and the total count one cell more in no column. The repair rows
take 2,022 cells from placement, 13 from the clock tree stage and 752 from
routing.

Repair buffers on long nets are the largest group, and the column's length
sets their count. The spine column is 24.2 um wide and 293 um tall between
the bands, and its logic spreads along all of it: in the final database
the 288 request port registers stand between 79 and 313 um from the south
edge, although their pins are on the north edge, and the per-bank queues
and the arbiter cover the same span. Every request bit therefore runs from
the north edge down the column, every response bit from a partition's pins
at mid-height up to the merge registers in the north band, and every fire
bit down to the south band, with a repeater about every 70 um. The count
falls only with fewer or shorter crossings, for example by holding the port
registers and the response merge in the north band. The scan enable reaches
3,938 loads across the die through 376 buffers.

The hold buffers come from the clock arrivals at the two ends only on scan
shift paths. Partition-pin paths take 15: the partition's fast timing view
puts its outputs 169 ps or more after its clock pin, which the top reaches
98 ps after the clock port, while the spine's registers are clocked at
236 to 247 ps. The port registers sit under the four port gates, whose
mean arrivals at FF (244.2 to 247.2 ps) lie within 3 ps of the mean over
all the top's registers, from which the port budgets count. Their 449
buffers pay for a zero hold budget against an input path of one buffer and
one multiplexer, plus the 8 ps uncertainty, the library hold time and the
flow's 20 ps margin. The router's timer also removes no common clock
pessimism between the budgets' reference register and the capturing one:
flat port-input hold at FF reads +10.3 ps in it and +20.5 ps in the open
timer on the same netlists and parasitics, and the top's own sign-off reads
+20.8 ps on the worst of these paths (``req2_data[37]``).

Chain 8 was stitched by location, which interleaves the flops of the eight
spine clock gates and the ungated ones. A shift path between two gated
trees shares only the tap tree above the gates, so it pays the derates
below them and the skew between the trees. Before hold repair, on the clock
tree stage's database with its hold buffers taken out::

    FF port paths               158 under the margin,   120 under 0, worst -37.2 ps
    FF scan shift paths         667 under the margin,    70 under 0, worst -6.8 ps
    different clock gates shift paths                 704
    different clock gates hold buffers                950
    same clock gate shift paths                      3247
    same clock gate hold buffers                      107

Chain 8 now takes the flops of one clock gate after another, each group
snaking up the west half and down the east half as before, so 8 shift
paths cross between gates. The top was rerun from placement at the flow's
placement seed and at two other seeds (changed in scratch copies of the
placement script), each with the old and the new stitching.

==================================  =======  =======  =======  =======  =======  =======
figure                              seed 1   seed 1   seed 2   seed 2   seed 3   seed 3
                                    before   after    before   after    before   after
==================================  =======  =======  =======  =======  =======  =======
cells of the top                    19,981   18,133   19,142   18,595   18,888   18,799
hold buffers, scan shift paths       1,055      266    1,124      245      986      309
hold buffers, port paths               449      482      566      733      485      767
hold buffers, all                    1,720      769    1,715    1,180    1,472    1,283
setup repair buffers at routing        834        0        0        0        0        0
flat setup at SS, func (ps)          +94.6    +50.9    +71.2    +41.2    +84.4    +39.3
flat hold at FF (ps)                 +10.3    +18.8    +17.0    +19.0    +14.6    +19.0
==================================  =======  =======  =======  =======  =======  =======

Hold buffers on shift paths fall by 740 to 880 at every seed. The port
paths vary with the placement and took more buffers after the change at all
three seeds, and their hold buffers also lie on the request valid bits'
paths to the port registers' enables, which now set setup: the worst setup
path at sign-off (``req1_valid`` to ``u_spine.g_port[1].u_ingress.port_data[25]``)
runs through four of them. The 834 setup buffers at routing in seed 1 came
from one event: the layout constraints leave scan_en free, so its paths to
the ring flops' scan enables are timed at the core period, and at seed 1
they missed by 85 ps after the clock tree stage's repair; at the other runs
that repair met them.

At seed 1 after the change, ``signoff run --only slack,clocks,electrical``
passes with setup +46.8 ps (T3: +79.9 ps) and hold +18.3 ps at FF (T3:
+18.6 ps), port skew 10.2 ps. Flat timing passes in both modes, scan shift
passes through all ten chains of the top, the floorplan rules hold and the
router reports no DRC violation. The whole sign-off was not run on the new
layout, and the bank partition was not rebuilt. The flow scripts name no
inserted cell themselves apart from the clock trunk, so the counting script
goes by the prefixes that the repair and tree commands give, and a cell
with another name is counted under other.

On the final layouts (HAZARD_DEPTH 20, partition 112.752 um wide, chain 8
stitched by clock gate), built from an empty build folder at commit 179c2df
(run T5), the spine places 17,900 cells, 3,559 more than synthesis (25%).
An earlier count of 18,146 on the same sources came from a build folder that
had not been rebuilt from empty, and is replaced by this one.

==========================================  =====  ======  =======  =====  =====
kind (run T5)                               north  column  channel  south  total
==========================================  =====  ======  =======  =====  =====
setup and slew repair, long nets               29   1,060       25      2  1,116
setup and slew repair, fan-out trees           45     518       14     21    598
setup and slew repair, short nets               3      52        1      0     56
hold buffers, port paths                      169     296        0      3    468
hold buffers, scan shift paths                 34     161        3     16    214
hold buffers, between spine registers           3     107        3      4    117
port buffers                                  336      68        2     79    485
scan enable tree                               39     174        3     13    229
clock tree                                     30     199       18     25    272
rebuilt logic and tie cells, net                0       5        1      0      4
total                                         688   2,640       70    163  3,559
==========================================  =====  ======  =======  =====  =====

The net row adds the 7 cells of logic rebuilt by repair and the tie cells,
less the synthesis cells that repair removed. Two of the removed cells were
never placed, so the columns add up to two more than the total. Before hold repair, on the clock tree
stage's database with its hold buffers taken out::

    SS port paths               125 under the margin,   103 under 0, worst -47.4 ps
    FF port paths               151 under the margin,   125 under 0, worst -32.4 ps
    FF scan shift paths         198 under the margin,     0 under 0, worst +8.1 ps
    FF spine register paths       2 under the margin,     0 under 0, worst +20.0 ps

Repeaters on the column's long nets and fan-out trees remain the largest
group, and their count is set by the column's 293 um length and the bits
that cross it, which the requirements fix (the request and response bundles
cross the full die height). The port-path hold buffers come from the zero
hold budget of the ports, not from clock arrivals, as above.
