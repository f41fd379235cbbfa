Esashi-TCE integration notes
============================

Esashi-TCE is delivered as one hard block, tce_top, in ASAP7. It contains
the spine and four copies of the bank partition tce_bank with 24 SRAM macros,
and runs its request, response and fire ports on one clock of 850 MHz and its
register ring on a separate clock of 125 MHz. Its behaviour at the ports is
specified in the interface specification (Esashi-TCE interface), and its
structure in the Esashi-TCE plan.

Placement
---------

The block is about 240 x 316 um. The final outline and pin order are set at
RTL freeze and are those of the delivered LEF. The request and response ports
are on the north edge, which must face the handler clusters, and the fire
ports, the ring and the scan ports are on the south edge, which must face the
command engine. The core clock enters on the north edge and the ring clock on
the south edge, both on the block's vertical centre line.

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
below are the part of the clock period that the chip may use outside the
block, counted from the mean arrival of the port's clock at the block's port
registers.

===============================  =====  =========  =======================
ports                            edge   clock      chip-side budget (func)
===============================  =====  =========  =======================
reqN_valid, reqN_data            north  clk        input delay 530 ps
reqN_ready                       north  clk        output delay 530 ps
rspN_valid, rspN_data            north  clk        output delay 530 ps
fireN_valid, fireN_data,         south  clk        output delay 470 ps
fireN_link_up
fireN_credit                     south  clk        input delay 470 ps
ring_in_valid, ring_in_data      south  ring_clk   input delay 3.2 ns
ring_out_valid, ring_out_data    south  ring_clk   output delay 3.2 ns
scan_en, test_mode, scan_in,     south  shift      30% of 10 ns
scan_out
===============================  =====  =========  =======================

The response ports have no back-pressure. The chip must take one response a
cycle on each port, and responses of one port return in that port's request
order at the fixed latency given in the interface specification, section
Latency. scan_en and test_mode must be held low in mission mode.

Clocks and resets
-----------------

clk and ring_clk are asynchronous to each other, and both must run while
either reset is asserted. The clock insertion delay of the block is given in
its Liberty views. The chip's clock tree should balance the block's clk pin
against the chip registers that drive and capture the request, response and
fire ports, because the budgets above count from the block's internal mean
arrival.

rst_n and ring_rst_n are active low and can be asserted and released without
regard to either clock, because the block synchronizes their release itself.
Their minimum assertion length is given in the interface specification,
section Clocks and resets. While rst_n is low and during the initialization
sweep that follows it, the block takes no request and sends no response or
fire, and no transfer completes in the cycle in which rst_n falls. A core
reset alone leaves the ring running, and a ring reset alone leaves counters,
lists and ports running.

In shift mode both clocks run at 10 ns with scan_en and test_mode high. The
10 scan chains are made of SDFHx1 flops, which have an inverting output, so
a chain of odd length returns the inverse of the shifted pattern. The chain
lengths are part of the hand-off. The SRAMs are disabled while scan_en is
high and have no built-in self-test.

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

A credit that arrives while the count is already 8 is dropped and sets the
overflow flag of that port (spine register fire0_credit or fire1_credit,
bit 4). The protocol has no reset from the command engine's side. A command
engine that is reset alone must be reset together with the block's rst_n,
because the credit count can otherwise not be brought back in step.

At full rate a fire port carries one word a cycle, fed by two banks. The 8
credits sustain that rate only if each credit returns within 8 cycles of the
word that took it, counted at the block's pins.

Register ring
-------------

The ring master sits outside the block on ring_clk. It sends 6-byte frames on
ring_in and receives them back on ring_out, one byte in each ring_clk cycle
in which the valid signal is high. The frame format and the register map of
each node are given in the interface specification, section Register ring.
Node 0 is the spine and nodes 1 to 4 are u_bank0 to u_bank3, selected by the
hop field. The master must keep these rules:

- Send the first frame no earlier than the eighth ring_clk cycle after
  ring_rst_n rises.
- Send a frame only after the previous one has come back on ring_out.
- Read the result from byte 0 of the returned frame. Done low means that no
  node served the frame (hop above 4). Status 1 (core not ready) means that
  the core is in reset or in its sweep, so the access is repeated later.
  Status 2 means an address that is not listed or a write to a read-only
  register.

Each of the five nodes forwards a frame within 40 ring_clk cycles of its last
byte. When the nodes forward their bytes without gaps, a frame therefore
returns within about 5 x (40 + 6) = 230 ring_clk cycles (1.84 us) of its last
byte. A master timeout of 512 ring_clk cycles detects a
broken ring with a wide margin.

Power
-----

The supply nets are VDD and VSS. Their pins are the straps of the block's M8
and M9 mesh, and the chip's supply network connects to the M9 straps. The
static IR-drop limit of 3% per rail (21 mV at 0.7 V) is used up inside the
block, 2.0% in its top level and 1.0% in the partitions, counted from the
supply sources given in its sign-off configuration. The chip's drop up to
those points must therefore be budgeted outside these 3%.

==========================================  ========================
load                                        power
==========================================  ========================
24 SRAM macros at 2.5 mW each (estimate)    60 mW
standard cells, sustained workload (TT)     not yet measured
standard cells, idle with clock running     at most 15% of the
                                            workload figure
==========================================  ========================

The measured figures come from the sign-off power check on the workload
activity and from the idle run, and are entered when the first routed block
exists.

Delivered views
---------------

The Makefile builds all views from a clean checkout of the repository and
the installed tools.

=========  =============================================================
view       contents
=========  =============================================================
GDS        layout of tce_top with the four partitions merged in
LEF        abstract of tce_top: outline, pins, obstructions on M1 to M9
Liberty    timing model of tce_top for each corner (SS 0.63 V 100 C,
           FF, TT), func mode
netlist    gate-level Verilog of tce_top and tce_bank, scan inserted
SPEF       parasitics of the top level, and of the partition for each of its
           four instances
SDC        constraints of tce_top for func and shift
=========  =============================================================

Timing in the Liberty views that passes through an SRAM rests on the
macros' typical-only model and is an estimate.
