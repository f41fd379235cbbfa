Esashi-TCE integration notes
============================

Esashi-TCE is delivered as one hard block, tce_top, in ASAP7. It contains
the spine and four copies of the bank partition tce_bank with 24 SRAM macros,
and runs its request, response and fire ports on one clock of 850 MHz and its
register ring on a separate clock of 125 MHz. Its behaviour at the ports is
specified in the interface specification (Esashi-TCE interface), and its
structure in the Esashi-TCE plan.

Figures in these notes that come from a run name it. Unless stated
otherwise they are those of the layouts built from commit 179c2df, which
later commits leave unchanged and which are signed off in runs B7 (tce_bank)
and T6 (tce_top), both SIGNOFF PASS. Figures of the
project's own checks on the same layouts name the make target that gives
them. The tables of pins and of the ring are
generated from the placed layouts by ``make doc-tables``, and ``make views``
fails while they differ from the layout that it delivers.

Placement
---------

The outline and pin places are those of the delivered LEF. At commit 179c2df
the die is 249.696 x 315.900 um. The request and response ports are on the
north edge, which must face the handler clusters, and the fire ports, the
ring and the scan ports are on the south edge, which must face the command
engine. The core clock enters on the north edge and the ring clock on the
south edge, both on the block's vertical centre line.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, so no
chip-level wire may cross its outline on any routing layer. Only R0 and MY
keep the port edges where the chip expects them. The block is timed and
signed off in its own coordinates, and its timing does not depend on the
orientation chosen.

Ports and pins
--------------

Every request, response, fire and ring port is driven or captured by a
register next to its pin. The block is characterised with a
BUFx4_ASAP7_75t_R driving each input and 5 fF on each output. The budgets
are the part of the clock period that the chip may use outside the block,
counted from the mean arrival of the port's clock at the block's port
registers. All signal pins are on M5, in the order below, which is frozen.
A bus runs from the first bit named to the last, west to east. The func
column is mission mode, the shift column scan shift at 10 ns.

.. include:: tables/top_ports.rst

The response ports have no back-pressure. The chip must take one response a
cycle on each port, and responses of one port return in that port's request
order at the fixed latency given in the interface specification, section
Latency. scan_en and test_mode must be held low in mission mode.

Timing at the pins
~~~~~~~~~~~~~~~~~~

At SS the block's clock reaches its port registers about 400 ps after its clk
pin (about 230 ps at FF), and the Liberty views count every arc from the pin.
The table gives the views' figures at the smallest clock slew and load of
their tables (commit 179c2df, in ps). Setup and hold are the largest over the
bits of a row, and clock to out runs from the earliest to the latest time
over them.

=============================================  ==============  ===========  ===========
ports                                          arc             SS           FF
=============================================  ==============  ===========  ===========
reqN_valid, reqN_data                          setup, hold     83, 327      32, 192
reqN_ready                                     clock to out    669 to 750   390 to 419
rspN_valid, rspN_data                          clock to out    495 to 591   285 to 326
fireN_valid, fireN_data, fireN_link_up         clock to out    504 to 582   279 to 314
fireN_credit                                   setup, hold     65, 273      28, 173
ring_in_valid, ring_in_data                    setup, hold     259, 149     110, 90
ring_out_valid, ring_out_data                  clock to out    309 to 358   168 to 188
=============================================  ==============  ===========  ===========

The budgets hold only if the chip's registers on these ports are clocked at
the block's internal arrival, that is about one insertion delay after the
block's clk pin. The chip's clock tree must therefore give the block's clk
pin that insertion delay ahead of the chip's port registers, or a chip-level
run with these views must close the hold times above. The same holds for
ring_clk at its lower rate.

Fetch-and-add latency
---------------------

The latency run of the testbench (+test=latency, seed 1) issues a
fetch-and-add from every port to every bank without contention and counts
the clk cycles from the cycle in which reqN_valid and reqN_ready are both
high to the cycle in which rspN_valid is high. It fails unless every pair
gives the specified 10 cycles, against the limit of 12 and the requirement
that every bank gives the same. The figures below are its FIGURE lines
(fadd_latency_portP_bankB) in the sign-off bench runs B7 and T6.

======  ======  ======  ======  ======
port    bank 0  bank 1  bank 2  bank 3
======  ======  ======  ======  ======
0       10      10      10      10
1       10      10      10      10
2       10      10      10      10
3       10      10      10      10
======  ======  ======  ======  ======

Partition ports and budgets
---------------------------

The partition is 112.752 x 143.910 um. It has the same pins in each copy, all
on its spine-facing edge, which is east in R0 and west in MY. The budgets
delivered are those of the partition's own constraints, derived in the plan,
section Partition port budgets (55% of the clock period outside the partition,
3.2 ns on the ring ports). The partition's sign-off judges them from its own
mean clock arrival. Positions are in the partition's coordinates.

.. include:: tables/bank_ports.rst

Flat timing
-----------

Flat timing links both levels' final netlists with the partition's own
parasitics on each of the four copies and the constraints of the top, with
clocks propagated, at SS for setup and at SS and FF for hold, one corner in
each session. The port budgets count from the mean clock arrival at the top's
own registers, as in the top's sign-off, and each port delay is set again from
the top's register nearest that mean. The partitions' registers are left out
of the mean because they are clocked earlier and outnumber the top's, and
would move the reference onto a partition flop. At SS the mean is 403.2 ps
over 3,844 registers for clk and 229.0 ps over 113 registers for ring_clk.

Every group below is judged, and flat timing fails on any negative slack.
Slack in ps, from ``make top-flat-timing`` on the layouts of commit 179c2df
(runs B7 and T6).

==============================  ============  ===========  ===========  =============  ============  ============
paths                           func setup    func hold    func hold    shift setup    shift hold    shift hold
                                SS            SS           FF           SS             SS            FF
==============================  ============  ===========  ===========  =============  ============  ============
register to register            +47.7         +53.3        +18.5        +8871.7        +53.3         +18.5
across the partition pins       +163.1        +89.4        +34.1        +8987.1        +89.4         +34.1
from the input ports            +96.4         +55.5        +20.7        +6450.4        +55.5         +20.7
to the output ports             +130.9        +75.5        +32.4        +6484.9        +75.5         +32.4
all paths                       +47.7         +53.3        +18.5        +6450.4        +53.3         +18.5
==============================  ============  ===========  ===========  =============  ============  ============

The worst setup path runs inside a partition, from an item of the list
manager to its state register. The worst hold paths run between entries of a
partition's hazard window. The worst port paths are the request inputs for
setup (req3_valid) and the ring inputs for hold at FF (ring_in_data).

By placement, from ``make top-flat-timing-placements`` on the same layouts,
func mode, in ps. Register paths that end in a copy are the same in all four,
since they are set by the partition's own list manager and hazard window.
Across the pins the copies differ by their distance from the spine's
registers. The last column adds the port paths that pass through the copy's
pins, with the port budgets counted from the same reference as above.

========  ===========  ===============  ===============  ===============
copy      orientation  ending inside    across its pins  with port paths
                       setup, hold FF   setup, hold FF   setup, hold FF
========  ===========  ===============  ===============  ===============
u_bank0   R0           +47.7, +18.5     +163.1, +76.9    +130.9, +76.9
u_bank1   MY           +47.7, +18.5     +164.5, +62.1    +154.9, +62.1
u_bank2   R0           +47.7, +18.5     +217.6, +67.9    +217.6, +43.5
u_bank3   MY           +47.7, +18.5     +164.0, +34.1    +164.0, +34.1
========  ===========  ===============  ===============  ===============

Hold at SS inside each copy is +53.3 ps. In shift mode hold is the same,
setup is at least +8871.7 ps on register paths in every copy and at least
+6484.9 ps with the port paths.

Clocks and resets
-----------------

==========  ======  ===============================================================
port        period  how it must be driven
==========  ======  ===============================================================
clk         1.176   850 MHz in mission mode, 10 ns in scan shift
ring_clk    8.0     125 MHz in mission mode, 10 ns in scan shift, asynchronous to clk
==========  ======  ===============================================================

Both clocks must run whenever either reset is asserted. rst_n and ring_rst_n
are active low and can be asserted and released without regard to either
clock, because each level synchronizes their release itself.

===========  =================  ==================================================
reset        minimum assertion  after release
===========  =================  ==================================================
rst_n        40 ns              fireN_link_up high within four cycles, and the
                                initialization sweep, after which reqN_ready is
                                first sampled high at the 261st rising edge of
                                clk (the 262nd at the latest, the 259th in test
                                mode)
ring_rst_n   40 ns              first byte of a ring frame sampled at the eighth
                                rising edge of ring_clk or later
===========  =================  ==================================================

The minimum lengths are those of the interface specification, section Clocks
and resets, and cover the synchronizers of both clocks, because each reset
also clears the other domain's half of every crossing. At power-up both
resets are asserted together for at least 40 ns with both clocks running,
and may then be released in either order. Either reset may also be asserted
alone at any time. While rst_n is low and during the sweep, the block takes
no request and sends no response or fire, and no transfer completes in the
cycle in which rst_n falls. A core reset alone leaves the ring running, and a
ring reset alone leaves counters, lists and ports running.

Test mode
~~~~~~~~~

In scan shift both clocks run at 10 ns with scan_en and test_mode high. In
test_mode the clock gates are forced open and the reset synchronizers pass
the pin resets, so both resets are controlled from their pins. The SRAMs
ignore every access while scan_en and test_mode are high and have no
built-in self-test. Both resets must follow scan shift before mission mode,
because the shift also loads the ring nodes' flops (chain 9), whose frame
state and scratch registers only a ring reset clears.

The 10 chains are made of SDFH flops (x1 to x4), whose only output inverts.
The lengths below are those of the final netlists of commit 179c2df, with the
number of inverting stages that a bit passes from scan_in to scan_out. An
even number returns the shifted pattern, an odd one its inverse. They come
from ``make scan-shift`` with the finish stage's netlists in place of the
placed ones (SCAN_BANK_NETLIST and SCAN_NETLIST_tce_top), which shifts 256
bits through every chain of both levels. The placed netlists have the same
chains with a few more inverter pairs (2,167 and 2,227 stages).

==========  ========  =====  ==========  ==========================================
chain       clock     flops  inversions  flops of
==========  ========  =====  ==========  ==========================================
0, 2, 4, 6  clk       2,087  2,165       u_bank0 to u_bank3, first half of the core
                                         flops
1, 3, 5, 7  clk       2,087  2,223       u_bank0 to u_bank3, second half
8           clk       3,842  3,842       spine
9           ring_clk  519    519         ring domain of u_bank0 to u_bank3, then
                                         the spine
==========  ========  =====  ==========  ==========================================

Fire-port link and credits
--------------------------

Each fire port carries one 24-bit word in each cycle in which fireN_valid is
high, and sends only while the block holds a credit for that port. The link
comes up after each core reset in this order:

1. While rst_n is low, fireN_link_up and fireN_valid are low and credit
   pulses are ignored. The block's credit count is 0.
2. Within four cycles after rst_n rises, fireN_link_up rises and stays high
   until the next core reset.
3. The command engine then returns one credit, as one cycle of fireN_credit
   high, for each free place in its buffer (8 places).
4. Each fire word takes one credit, and the command engine returns one credit
   for each word that it drains.

The block takes each credit pulse in the cycle after it. A credit that is
taken in while the count is already 8 is dropped and sets the overflow flag
of that port (spine register fire0_credit or fire1_credit, bit 4), also in a
cycle in which fireN_valid is high. The protocol has no reset from the
command engine's side. A command engine that is reset alone must be reset
together with the block's rst_n, because the credit count can otherwise not
be brought back in step.

At full rate a fire port carries one word a cycle, fed by two banks (u_bank0
and u_bank2 on fire0, u_bank1 and u_bank3 on fire1). A word leaves 3 cycles
after the credit pulse that allows it, so the 8 credits sustain that rate
only if each credit pulse comes within 5 cycles of the word that took it,
counted at the block's pins. A pulse that comes d cycles after its word, with
d above 5, gives 8/(d + 3) of the rate.

Register ring
-------------

The ring master sits outside the block on ring_clk. It sends 6-byte frames on
ring_in and receives them back on ring_out, one byte in each ring_clk cycle
in which the valid signal is high. The frame format is given in the interface
specification, section Register ring. The master must keep these rules:

- Send the first frame so that its first byte is sampled no earlier than
  the eighth rising edge of ring_clk after ring_rst_n rises.
- Send a frame only after the previous one has come back on ring_out.
- Read the result from byte 0 of the returned frame. Done low means that no
  node served the frame (hop above 4). Status 1 (core not ready) means that
  the core is in reset or in its sweep, so the access is repeated later.
  Status 2 means an address that is not listed or a write to a read-only
  register.

Each of the five nodes forwards a frame within 40 ring_clk cycles of its last
byte. When the nodes forward their bytes without gaps, a frame therefore
returns within about 5 x (40 + 6) = 230 ring_clk cycles (1.84 us) of its last
byte. A master timeout of 512 ring_clk cycles detects a broken ring with a
wide margin.

Ring map
~~~~~~~~

A node serves a frame whose hop field equals its number when the frame
enters the ring, because every node before it takes one from the field. The
order below is traced through the nets of the placed top. Node 0 holds the
spine registers and nodes 1 to 4 the bank registers, whose maps are given in
the interface specification, sections Spine registers (node 0) and Bank
registers (nodes 1 to 4). Places are in die coordinates, in um.

.. include:: tables/ring_nodes.rst

The ring's path runs from the ring_in pins through node 0 to the north-west
partition, across the spine to the north-east one, down to the south-west
one, across again to the south-east one, and back through a return register
of the spine to the ring_out pins. Each step below goes from pin to pin
(ring_in_valid and ring_out_valid stand for their buses), with the
rectilinear distance between them.

.. include:: tables/ring_path.rst

The tables above are those of the 850 MHz layout of release 1.6
(tce_top_respin with tce_bank_respin), whose ring map differs from the
register tables of the interface specification in the register kinds only,
as in the metal ECO build of release 1.5: bank registers 0x11 to 0x17 are of
kind wc, so a
write of any data clears that event counter and answers status 0, and bit
4 of node 0's fire0_credit (0x10) and fire1_credit (0x11) is of kind wc, so
a write clears that port's overflow flag and leaves its credit count. The
interface specification, section Clearing writes, gives what happens in the
cycles around a clear. Every other register answers as in the tables
above. The 1 GHz grade and the compact derivative of release 1.6 have no
clearing writes, and their ring order and path are the same.

Power
-----

The supply nets are VDD and VSS at 0.7 V typical. Their pins are the straps
of the block's mesh, and the chip's supply network connects to the M9
straps.

=====  ==========  ============  =====  =============================================
layer  direction   width (um)    pitch  use
=====  ==========  ============  =====  =============================================
M9     vertical    1.6           10.8   pins, VDD and VSS straps 3.8 um apart
M8     horizontal  1.6           10.8   mesh, the same pairs
M7     vertical    0.544         10.8   taps onto the spine's M6 straps and the
                                        partitions' M6 pins
=====  ==========  ============  =====  =============================================

The drop analysis feeds the mesh from a bump array of 16 um pads at a 40 um
pitch over the whole die, VDD and VSS alternating like a checkerboard. Each
bump feeds the M9 straps of its net that pass under its pad, at three points
along each strap. At commit 179c2df that is 6 x 8 bumps with 108 VDD and 96
VSS feed points, listed in signoff/tce_top_power.toml. The chip's bumps or
redistribution must land on the M9 straps at these places, or the drop
figures below do not apply.

The static IR-drop limit of 3% per rail (21 mV at 0.7 V) is shared between
the levels, whose drops add. The chip's own drop up to the bumps must be
budgeted outside these 3%.

=========  =====  =====  ======================  ======================
level      share  limit  measured VDD            measured VSS
=========  =====  =====  ======================  ======================
tce_top    2.0%   14 mV  1.14% (7.96 mV)         1.10% (7.73 mV)
tce_bank   1.0%   7 mV   0.25% (1.78 mV)         0.53% (3.71 mV)
sum        3.0%   21 mV  1.39% (9.74 mV)         1.63% (11.44 mV)
=========  =====  =====  ======================  ======================

The measured drops are those of the sign-off runs T6 and B7, from the bumps
to the partitions' M6 pins and from those pins to the cells, at TT with the
workload activity. The worst points are in u_bank0 (VDD) and u_bank1 (VSS)
at the top, and at an SRAM of the trigger table (VDD) and a memory clock
buffer (VSS) in the partition.

The specification assumes 2.5 mW for each active SRAM (an estimate), 15 mW a
partition, and the plan counts each SRAM at that figure (section Power). The
partition's sign-off books these 2.5 mW for each macro on top of what the
kit's fakeram view gives under the workload activity, which is 1.84 mW a
macro averaged over run B7. Each macro therefore draws 4.34 mW in the drop
analysis, and the partition 31.19 mW, which is also the power of each copy
in the top's run T6. The top's finish stage makes its own estimate (1.01% on
VDD and 1.04% on VSS) with a flat 40 mW booked for each partition. The
fakeram view is itself an estimate, so every drop figure is one too.

=======================================  =========  ===========  ============
load, TT                                 idle (mW)  workload     idle share
                                                    (mW)
=======================================  =========  ===========  ============
clock tree                               0.432      10.948       3.9%
registers                                0.320      21.937       1.5%
logic                                    0.060      5.799        1.0%
standard cells                           0.812      38.684       2.1%
SRAMs, apart                             3.094      58.224       5.3%
=======================================  =========  ===========  ============

These figures come from ``make idle-power`` on the final netlists of both
levels of commit 179c2df with their parasitics, in mode func, with the
testbench's activity on the netlists (seed 1). The workload column is the
measured window of the sustained workload run (bank-striped increments with
one fire each), 1,920 clk cycles (2,257.9 ns) from the 32nd cycle after its
first accepted increment. The idle column is the idle run, from the end of the
reset and initialization sweep, with both clocks running and no request,
credit or ring frame, for 6,000 clk cycles (7,055.7 ns). The bounds of both
windows come from the same tests on the RTL. Idle standard-cell power is 2.1%
of the workload's, against the specification's limit of 15%. The SRAM row is
the fakeram view alone, without the 2.5 mW booked in sign-off, and in idle the
SRAMs draw only their leakage.

Estimates
---------

The SRAMs are the kit's fakeram_256x128 and fakeram_256x64, which have
abstract views only: a typical-only Liberty view, a LEF and no layout. Every
figure below rests on them and is an estimate.

=======================================  =====================  ==============================================
figure                                   value, 179c2df         what it rests on
=======================================  =====================  ==============================================
setup from SRAM read data                +106.1 ps at SS, flat  the typical-only view at every corner, with
                                                                10% derating each way
hold into SRAM inputs                    +21.4 ps at FF, flat   the same view's hold times of about 50 ps
clock latency of each partition                                 the SRAM clock pins' capacitance from the
                                                                same view, which loads the partition's tree
IR drop of both levels                   see Power              the SRAMs' power from the same view under the
                                                                workload activity, with the specification's
                                                                2.5 mW added for each active macro
SRAM power                               1.84 mW a macro, B7    the same view under the partition's workload
                                                                activity, 4.34 mW with the 2.5 mW added
IR-drop limit and partition grid                                2.5 mW per active macro, 15 mW a partition
drop estimate of the top's finish stage  1.01% VDD, 1.04% VSS   40 mW booked for each partition
GDS of both levels                                              the two SRAM cells have no layout (24 empty
                                                                instances), so no DRC or LVS sees inside them
=======================================  =====================  ==============================================

Every port of both levels is registered, so no arc of the Liberty views
passes through an SRAM, and the worst register paths of the flat timing
above (+47.7 ps setup, +18.5 ps hold) do not either.

Delivered views
---------------

``make views`` builds all views from a clean checkout of the repository and
the installed tools, writes those of each configuration to a folder of
build/handoff with a SHA256SUMS file, and fails when one of them is missing
or empty. The kit has one parasitic
extraction rule set, so one SPEF of each level serves SS, FF and TT, and the
corners differ in their cell libraries only. The constraints switch by
SIGNOFF_MODE and take their port budgets from the clock tree, so each mode's
file is written as resolved on the finished layout. The layout mode of the
flow is the same file with scan_en free, used only for hold repair, and is
not delivered.

======================  ========  ==============  ================================================
file                    level     corner or mode  written by
======================  ========  ==============  ================================================
tce_top.gds             top       all             finish stage, merged with tce_bank.gds; the
                                                  hand-off copy keeps the top cell's own tree
                                                  and is checked against both DEFs
tce_top.lef             top       all             timing-view session at SS
tce_top_SS.lib          top       SS, func        timing-view session of its own, constraints
                                                  without input drivers, each partition by its
                                                  own view of the same corner
tce_top_FF.lib          top       FF, func        the same
tce_top_TT.lib          top       TT, func        the same
tce_top.v               top       all             finish stage, without tap and fill cells,
                                                  partitions as instances of tce_bank
tce_top.spef            top       SS, FF, TT      finish stage extraction
tce_top_func.sdc        top       func            constraints resolved on the finished layout
tce_top_shift.sdc       top       shift           the same
tce_bank.gds            tce_bank  all             finish stage; the hand-off copy keeps the
                                                  partition's own tree
tce_bank.lef            tce_bank  all             finish stage, abstract for both orientations
tce_bank_SS.lib         tce_bank  SS, func        timing-view session of its own, constraints
                                                  without input drivers
tce_bank_FF.lib         tce_bank  FF, func        the same
tce_bank_TT.lib         tce_bank  TT, func        the same
tce_bank.v              tce_bank  all             finish stage, without tap and fill cells
tce_bank.spef           tce_bank  SS, FF, TT      finish stage extraction, read once for each
                                                  of the four copies
tce_bank_func.sdc       tce_bank  func            constraints resolved on the finished layout
tce_bank_shift.sdc      tce_bank  shift           the same
======================  ========  ==============  ================================================

The folders are build/handoff/tce_bank_respin and tce_top_respin for the
850 MHz design, and the same names ending in _1ghz and _compact for the
grade and the derivative. The 850 MHz layouts hold spare cells (named
spare_*) in each partition and the spine, whose inputs are tied low, so a
later metal fix can use them. The views of releases 1.0 to 1.5 are built at
tag v1.5.

The check of the top's GDS finds one top cell, one instance for each DEF
component, the four partition copies at the places and orientations of the
DEF, each holding every component of the partition's DEF, and an outline
that covers the die and stays inside the abstract. On commit 179c2df it
found 66,206 instances in the top cell and 58,514 in each copy, and an
outline 23 nm beyond the die at the bottom and top edges, where the implant
of the edge rows reaches, as the abstract also records. The finish stage's
GDS of either level already holds only the design's cell tree, so the
hand-off copies leave out no library cell.
