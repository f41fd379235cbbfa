Esashi-TCE interface
====================

Esashi-TCE keeps 2,048 event counters of 40 bits, each with a list of
triggered operations sorted by threshold. Handler cores update the counters
through four request ports. When an update makes a count reach the threshold
at the head of a list, the engine sends that entry's action through a fire
port, exactly once. The top level tce_top holds the spine (u_spine) and four
bank partitions (u_bank0 to u_bank3) of module tce_bank.

Clocks and resets
-----------------

============  ======  ==========================================================
port          period  use
============  ======  ==========================================================
clk           1.176   every request, response and fire port (850 MHz)
ring_clk      8.0     register ring ports, asynchronous to clk (125 MHz)
============  ======  ==========================================================

In scan shift mode (test_mode and scan_en high) both clocks run at 10 ns.

Both resets are active low and asserted asynchronously. Each level releases
them through its own reset synchronizer (two stages), and all logic behind a
synchronizer uses synchronous reset.

=============  =====================================================
reset          minimum assertion
=============  =====================================================
rst_n          40 ns (at least 34 clk cycles and 5 ring_clk cycles)
ring_rst_n     40 ns (at least 5 ring_clk cycles and 34 clk cycles)
=============  =====================================================

Both clocks must run while a reset is asserted. The minimum length covers
the two-stage synchronizers of both clocks, because each reset also clears
the other domain's half of every crossing.

Top ports
---------

==================  ===  =====  =====  ========  ===========================
port                dir  width  edge   clock     notes
==================  ===  =====  =====  ========  ===========================
reqN_valid          in   1      north  clk       N is 0 to 3
reqN_data           in   72     north  clk       request word
reqN_ready          out  1      north  clk       registered, low in reset
rspN_valid          out  1      north  clk       no back-pressure
rspN_data           out  48     north  clk       response word
fireN_valid         out  1      south  clk       N is 0 or 1
fireN_data          out  24     south  clk       fire word
fireN_credit        in   1      south  clk       one pulse returns one credit
fireN_link_up       out  1      south  clk       low during core reset
ring_in_valid       in   1      south  ring_clk  byte strobe
ring_in_data        in   8      south  ring_clk
ring_out_valid      out  1      south  ring_clk
ring_out_data       out  8      south  ring_clk
clk, rst_n          in   1      north
ring_clk            in   1      south
ring_rst_n          in   1      south
scan_en             in   1      south
test_mode           in   1      south
scan_in             in   10     south            chains 0 to 9
scan_out            out  10     south
==================  ===  =====  =====  ========  ===========================

A request transfers in a cycle in which reqN_valid and reqN_ready are both
high. reqN_data must be stable while reqN_valid is high and reqN_ready is
low. reqN_ready may fall without a transfer, and so may reqN_valid.

Request word
~~~~~~~~~~~~

========  =======  ===============================================
field     bits     meaning
========  =======  ===============================================
opcode    71:70    0 increment, 1 fetch-and-add, 2 set, 3 append
counter   69:59    counter number; bank is counter[1:0]
operand   58:19    add amount, new count, or trigger threshold
action    18:7     action handle of an appended trigger
tag       6:0      returned in the response
========  =======  ===============================================

The index of a counter inside its bank is counter[10:2]. Fields that an
operation does not use are ignored, and so is reqN_data while reqN_valid is
low.

Response word
~~~~~~~~~~~~~

=========  =====  ====================================================
field      bits   meaning
=========  =====  ====================================================
count      47:8   count before the operation took effect
tag        7:1    tag of the request
error      0      see Error outcomes
=========  =====  ====================================================

Increment is posted and has no response. Fetch-and-add, set and append each
give exactly one response, on the rsp port with the number of the request
port, in the request port's order.

Fire word
~~~~~~~~~

=========  =====  ====================================================
field      bits   meaning
=========  =====  ====================================================
action     23:12  action handle of the fired entry
counter    11:1   counter number
error      0      trigger entry parity error, or a stranded append
=========  =====  ====================================================

Banks 0 and 2 fire on fire0 and banks 1 and 3 on fire1.

Operations
----------

Counts are 40 bits wide and saturate at 2^40 - 1. A trigger fires when the
count is greater than or equal to its threshold.

increment
    count becomes the saturated sum of count and operand.
fetch-and-add
    as increment, and the response carries the old count.
set
    count becomes operand. The response carries the old count. Entries whose
    thresholds the new count reaches fire. Entries that already fired are
    never revived.
append
    adds a trigger of threshold operand and handle action to the counter's
    list. The response carries the current count. When the count in grant
    order has already reached the threshold, the trigger fires at once and
    takes no entry. Entries of equal threshold fire in append order.

Every trigger that is appended without error fires exactly once, or is lost
only by the error outcomes below. After any operation has taken effect and
the engine is quiet, no list holds an entry whose threshold the count
reaches.

Ordering
~~~~~~~~

Operations from one port on one counter take effect in port order. Operations
from different ports on one counter take effect in the order in which the
spine grants them, which the ports do not see, so the order between ports is
free. Every outcome is that of some serial order of the granted operations
that keeps, for each port, the order of its operations on one counter and the
order of its fetch-and-adds, sets and appends among themselves. An increment
may take effect before or after the same port's earlier operations on other
counters.

The spine keeps a queue for each port and bank, and in each cycle it grants
every bank that can take an operation at most one queue head and every port
at most one grant. No operation is granted to a bank in a cycle in which its
hold is high, and such a bank takes no part in that cycle's allocation. A head
is eligible in a cycle in which its bank takes no operation and the bank's
hold is low, and, for a fetch-and-add, set or append, while it is the oldest
such operation of its port. Allocation runs in two rounds in the same cycle:

1. Each bank with eligible heads picks one port, and each port accepts one of
   the banks that picked it.
2. The banks and ports left unmatched repeat this among themselves, so a bank
   whose first pick was taken by another bank is still served in that cycle
   when a port left unmatched by the first round holds an eligible head for
   it and accepts it. There is no third round.

A bank picks among its eligible heads in three classes, taken in this order:
aged heads, then heads of queues that hold their port's ready low (a queue
with two entries, or with one and another arriving from the port register),
then the rest. Within a class its choice is round-robin, starting after the
port that it matched in its last first round. A port ranks its offers by age
alone. Among aged heads it accepts the bank that it accepted least recently
in a first round, and among the rest it chooses round-robin, starting after
the bank that it matched in its last first round. The pointers and the ports'
orders change on first-round matches only. After a core reset every pointer
stands at port or bank 0, and each port's order is banks 0, 1, 2 and 3. A head
counts a loss in each cycle in which it is eligible and not granted. It is
aged from its seventh loss until it is granted, when its count returns to 0.
The wait of a head is counted in the same cycles.

A head is granted before it has been eligible for 23 cycles without a grant,
whatever the holds and the other ports do, as long as the queues change only
as the port ingress changes them (a head leaves its queue only when granted,
and a port's oldest fetch-and-add, set or append changes only when it is
granted). The formal check of the arbiter (``make slot-proof``) proves this
bound of 22 eligible cycles by induction, and proves on the four port
ingresses that they change the queues only so. A head ages after 7 losses.
An aged head's bank then picks an aged port no later than the head's port in
its round-robin order, and in each eligible cycle without a grant either the
bank's pointer passes the port that it picked, or that port accepts an aged
head of a bank that stood ahead of the head's bank in its order, and that
bank then goes behind it. Nothing else moves the pointer back or puts a bank
ahead of the head's bank, so at most 3 + 4 x 3 = 15 more eligible cycles
pass. The largest wait in the bench runs is 8 eligible cycles, and every run
is held to 22 by an assertion in the project's own runs.

The responses of one port come back in that port's request order, at most one
a cycle. Fires of one counter with equal thresholds leave in append order, and
the fires that one operation causes leave in threshold order. Any other order
between fires is free, and so is the time from an operation to its fires.
No fire waits for a later operation. While credits are returned, every fire
that is owed leaves its fire port.

Latency
~~~~~~~

The fetch-and-add latency is the number of clk cycles from the cycle in which
reqN_valid and reqN_ready are both high to the cycle in which rspN_valid is
high for that request. Without contention it is 10 cycles for every port and
every bank. It is never shorter, and it is the same for set and append.

Fire ports
----------

fireN_valid is high for one cycle for each fire word. Each fire port takes
its two banks in turn while both have a word. Each fire word takes one credit,
and each cycle with fireN_credit high returns one credit. The port's credit
count is the number of credits that it holds, and in a cycle in which
fireN_valid is high it counts that word's credit as well, so fireN_valid is
high only while the count is above zero. The block takes a credit pulse in
the cycle after it, and a word that waits for that credit is at the pins two
cycles later.

The credit count is 0 after a core reset. fireN_link_up rises within four
cycles after rst_n rises, and stays high until the next core reset. When it
rises, the command engine returns one credit for each free place in its
buffer (8 places), and then one credit for each word that it drains. Credit
pulses while fireN_link_up is low are ignored. The count saturates at 8. A
credit that is taken in while the count is 8 is dropped and sets the port's
overflow flag, also in a cycle in which fireN_valid is high.

Behaviour in reset
------------------

While rst_n is low, and during the initialization sweep that follows it,
every reqN_ready, rspN_valid and fireN_valid is low. The reset pin gates them
directly, so no transfer takes place in the cycle in which rst_n falls. The
sweep zeroes every counter, empties every list and chains all 1,024 trigger
entries of each bank into its free list. Counted in rising edges of clk after
rst_n rises, reqN_ready is first sampled high at the 261st edge, or at the
262nd when rst_n rises so close to an edge that the synchronizer takes one
cycle more. In test mode it is the 259th.

While ring_rst_n is low, ring_out_valid is low and ring input is ignored.
Counted in rising edges of ring_clk after ring_rst_n rises, the first byte of
a ring frame may be sampled at the eighth.

While test_mode and scan_en are both high, the SRAMs ignore every access,
so no counter word, list or free-list entry changes, whatever the logic in
front of them does. Both resets must follow scan shift before mission mode,
because the shift also loads the ring nodes' flops, whose frame state and
scratch registers only a ring reset clears.

With test_mode high and scan_en low, the state of a scan capture cycle, the
engine operates normally. Every clock gate is held open, so each register
is clocked on every edge and loads only under its own load condition, and
the SRAMs accept accesses. Responses, fires, latencies and register
contents are those of normal operation, and only the power saved by clock
gating is lost. The reset synchronizers are bypassed in test mode, so
rst_n and ring_rst_n act on the first edge of their clock after they
change, and both must change clear of those edges.

A core reset empties the port queues and clears the slot arbiter's pointers,
port orders and head ages. Operations that were accepted or granted before the reset get
no response and leave no effect after the sweep. A core reset alone leaves the ring nodes and their scratch registers as they
are. A ring access to core state during a core reset or sweep is answered
with the status "core not ready". A ring reset alone leaves counters, lists
and ports running. Either reset clears both halves of every crossing between
the clocks, so no handshake is left half done.

Error outcomes
--------------

Counter words carry a (128,120) SEC-DED code and trigger entries even parity.

=============================  ==============================================
event                          outcome
=============================  ==============================================
single-bit counter error       corrected, and the corrected word written back
double-bit counter error       add, compare and pop skipped, word left
                               poisoned, response error set. Every later
                               response on that counter has error set. A set
                               rewrites the count, clears the head and the
                               poison, and still reports error
trigger parity on a pop        fire sent with error set, head cleared, entry
                               kept out of the free list
trigger parity on a list walk  walk stopped, list left as it was, new entry's
                               action fired with error set
trigger parity on free chain   allocation stopped until core reset, later
                               appends that need an entry answered with error
no free entry                  append answered with error, nothing fired
append to a poisoned counter   answered with error, nothing fired
=============================  ==============================================

When error is set because of an uncorrectable counter word, the count field
of the response carries no meaning. On a full bank, whether an append gets an
entry that an earlier operation's fire returns to the free list, or is
answered with error, is free until that fire has entered the bank's fire
queue. A parity error in an entry that is read ahead of a compare but not
popped has no effect. An append whose threshold the count has already reached
needs no entry, so it fires without error even while allocation is stopped.

Each event is counted in a bank register, once for every operation that finds
it. An append that is answered without
error owns a reserved entry. If a free-chain fault later strands it, its
action is fired with error set. It is stranded the same way when it is
answered while an earlier update of its counter still has entries to pop, and
one of those pops finds the counter word uncorrectable.

Register ring
-------------

The ring is a daisy chain of nodes on ring_clk: ring_in enters node 0 in the
spine, passes u_bank0, u_bank1, u_bank2 and u_bank3 (nodes 1 to 4), and
leaves node 0 on ring_out. A frame is six bytes, one on each ring_clk cycle
with ring_in_valid high. Gaps between bytes are allowed. The master sends a
frame only after the previous one has come back on ring_out.

=====  ===========  =====================================================
byte   bits         field
=====  ===========  =====================================================
0      7            write
0      6:4          hop: the node count still to pass
0      3            done
0      2:1          status: 0 done, 1 core not ready, 2 bad address
0      0            zero
1      7:0          register address
2-5    7:0 each     data, least significant byte first
=====  ===========  =====================================================

Each node receives a whole frame before it forwards it. A frame with done
low and hop zero is served by that node: it reads or writes the register,
sets done and the status, and forwards the frame, with read data in bytes 2
to 5. The data bytes of a read frame are ignored. Every other frame, a write
or one answered with status 1 or 2, returns its data bytes as sent. A frame
with done low and hop above zero is forwarded with hop less one. A frame with
done high is forwarded unchanged. A frame that returns with done low found no
node. A node sends the first byte of a frame within 40 ring_clk cycles of
receiving its last byte, and sends the six bytes on consecutive cycles. A
master that has no frame back after 512 ring_clk cycles can take the ring as
broken.

Spine registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ====  ===========================================
address  name            kind  contents
=======  ==============  ====  ===========================================
0x00     id              ro    0x54434531
0x01     scratch         rw    32 bits, ring domain, 0 after ring reset
0x10     fire0_credit    ro    [3:0] credits held, [4] overflow flag
0x11     fire1_credit    ro    [3:0] credits held, [4] overflow flag
0x12     core_status     ro    [3:0] init done of banks 0 to 3
=======  ==============  ====  ===========================================

The credits held leave out the credit of a word that is at the pins in the
cycle of the read, which the port's credit count includes (section Fire
ports).

Bank registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ====  ==========================================
address  name             kind  contents
=======  ===============  ====  ==========================================
0x01     scratch          rw    32 bits, ring domain, 0 after ring reset
0x10     status           ro    [0] init done, [1] allocation stopped
0x11     sec_count        ro    corrected counter errors, 16 bits
0x12     ded_count        ro    uncorrectable counter errors, 16 bits
0x13     pop_parity       ro    parity errors found by a pop, 16 bits
0x14     walk_parity      ro    parity errors found by a walk, 16 bits
0x15     free_parity      ro    free-chain parity errors, 16 bits
0x16     append_errors    ro    appends answered with error, 16 bits
0x17     fire_count       ro    words passed to the spine, 32 bits
0x18     free_count       ro    entries in the free list, 11 bits
=======  ===============  ====  ==========================================

Event counters saturate. fire_count counts a word when the bank passes it to
the spine, so up to 4 counted words of a bank can be short of the fire
port's pins, and a fifth at the pins in that cycle. free_count counts an
entry that an answered append has reserved until the bank takes it from the
free list to link it into the counter's list, and how long that takes is
free. Registers at 0x10 and above are core state, on node 0 as on the
banks. During a core reset or sweep every access to an address of 0x10 or
above answers status 1, whatever its kind and whether or not it is listed.
Otherwise a read of an address that is not listed, or a write to a read-only
register, returns status 2.

Clearing writes (metal ECO build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal ECO build (tce_bank_metal_eco and tce_top_metal_eco) adds one
register kind to the maps above. In every other build a write to a
read-only register answers status 2, as stated above.

====  ==============================================================
kind  meaning
====  ==============================================================
ro    read-only; a write answers status 2 and changes nothing
wc    read-only counter or flag; a write of any data clears it and
      answers status 0
====  ==============================================================

In the metal ECO build the bank registers 0x11 to 0x17 (sec_count,
ded_count, pop_parity, walk_parity, free_parity, append_errors and
fire_count) are of kind wc: a write sets that counter to zero and leaves
the other six alone. On node 0, fire0_credit and fire1_credit are ro in bits
[3:0] and wc in bit [4]: a write clears that port's overflow flag and leaves
its credit count and the other port's flag as they are. id, core_status,
the banks' status and free_count stay ro, and a write to any of them still
answers status 2. scratch is rw as before.

A served access to core state acts in one clk cycle of the node's core
side, the access cycle, which lies after the frame's last byte has entered
the node and before the node sends the frame's first byte on. A clearing
write acts at the end of its access cycle:

- An event that the counter would count in the access cycle is lost, and
  an event in the next cycle is counted: after the write the counter holds
  the number of events found after its access cycle, saturating as before.
  A counter at its saturated value clears like any other.
- A credit that is taken in while the port's count is 8 sets the overflow
  flag, also in a cycle in which fireN_valid is high (section Fire ports).
  One taken in the access cycle of a clear leaves the flag clear, and one in
  the next cycle sets it again. The credit count goes on
  counting returned credits and sent words in the access cycle as in any
  other, and is never changed by the write.
- Seen at the ports, an event that the bank finds before the write
  frame's first byte enters ring_in is cleared, and one found after the
  frame's first byte returns on ring_out is counted. Events in between fall
  on either side of one access cycle, the same for every bit of the
  counter.
- A read of the register in a later frame returns the value after the
  clear and the events since, and no frame sees a value that is partly
  cleared.
- During a core reset or the initialization sweep that follows it, a
  clearing write is answered with status 1 and changes nothing, as any
  access to core state then is. The first access served after the sweep
  clears normally. An access in flight when a core reset arrives is either
  served, and clears, before the reset, or answered with status 1 and
  changes nothing; the reset clears the register in either case.
- A ring reset while a clearing write is in flight (in mid-frame, or with
  the request crossing to the core side) either leaves the register as it
  was or clears it whole, and clears no other register. A ring reset leaves
  the write flag and address of the frame in hand as they are, so an
  access that the core side still serves acts on the register that it was
  sent for. No later frame clears a register unless it is a clearing write
  itself. After the ring reset the master sends the write again.

Partition ports
---------------

tce_bank has the top's clock, reset, scan_en and test_mode ports, scan_in and
scan_out of 3 bits (chains 0 and 1 for core flops, 2 for ring flops), and the
ports below towards the spine. Every output is driven by a register.

==============  ===  =====  ========  =========================================
port            dir  width  clock     notes
==============  ===  =====  ========  =========================================
wake            in   1      clk       high in every cycle before one with
                                      op_valid or fire_credit high
op_valid        in   1      clk       never in two consecutive cycles
op_data         in   72     clk       opcode 71:70, index 69:61, port 60:59,
                                      operand 58:19, action 18:7, tag 6:0
hold            out  1      clk       if high in cycle t, op_valid is low from
                                      cycle t+1 until hold falls
init_done       out  1      clk       sweep ended, low in reset
rsp_valid       out  1      clk       5 cycles after the op_valid cycle
rsp_port        out  2      clk       port field of the operation
rsp_data        out  48     clk       response word
fire_valid      out  1      clk       only while the bank holds a credit
fire_data       out  22     clk       action 21:10, index 9:1, error 0
fire_credit     in   1      clk       one pulse returns one credit
ring_in_valid   in   1      ring_clk
ring_in_data    in   8      ring_clk
ring_out_valid  out  1      ring_clk
ring_out_data   out  8      ring_clk
==============  ===  =====  ========  =========================================

The bank starts with 4 fire-link credits after a core reset, the depth of the
spine's buffer for that bank.

Memory model
------------

The project's models of fakeram_256x128 and fakeram_256x64 write plainly. A
read returns the old word on the cycle after the access, also when the access
writes. The package tce_sram_fault_pkg lets the testbench flip stored bits: it
sets fault_bank (0 to 3), fault_macro (0 and 1 for the counter SRAMs, 2 to 5
for the trigger SRAMs), fault_addr and fault_mask, then increments
fault_request. At the next clock edge the matching model flips
mem[fault_addr] by fault_mask. A model finds its bank and macro from its
instance path, which holds u_bankB and counter_sramM or trigger_sramM.
Inject only into words of counters and entries that no operation in flight
uses, because a write-back of a word that the hazard window holds overwrites
the flipped bits.
