Esashi-TCE plan
===============

Esashi-TCE is the triggered-operation counter engine of an HPC handler NIC.
It keeps 2,048 event counters of 40 bits in four banks. Each counter owns a
list of triggered operations sorted by threshold, and when an update makes the
count reach the head threshold, the entry's action leaves on a fire port. The
design is built in ASAP7 at 850 MHz as a spine top level that places one
hardened bank partition four times. Ports, word formats, operations, ordering,
latency, resets, error outcomes and the register ring are specified in the
interface specification (Esashi-TCE interface), which this plan does not
repeat.

Levels
------

=========  =====================  ==================  ======================
level      module                 instances           planned size (placed)
=========  =====================  ==================  ======================
top        tce_top                1                   about 103,000 cells
spine      tce_spine              u_spine             about 15,000 cells
partition  tce_bank               u_bank0 to u_bank3  about 22,000 cells and
                                                      6 SRAMs each
=========  =====================  ==================  ======================

The spine is not hardened separately. It is synthesized with the top, which
places the four partitions as macros. Cell counts are taken as placed, that is
standard cells without fill, tap or decap cells.

Bank units
~~~~~~~~~~

================  ========================================================
module            function
================  ========================================================
tce_bank_intake   intake register, hazard window, hold towards the spine
tce_counter_loop  SRAM read, SEC-DED correction, forwarding, saturating
                  add, compare, pop, encode, write-back
tce_list_manager  free list, append queue, sorted-insert walk, second pops
tce_fire_queue    16 entries, credit-based link to the spine
tce_ring_node     ring node, bank registers, crossings to the core clock
tce_sram_counter  wrapper of one fakeram_256x128
tce_sram_trigger  wrapper of one fakeram_256x64
tce_clock_gate    wrapper of the ICGx1 clock gate
tce_sync          two-stage single-bit synchronizer
tce_reset_sync    reset synchronizer
================  ========================================================

Spine units
~~~~~~~~~~~

=====================  ============  =========================================
module                 place         function
=====================  ============  =========================================
tce_port_ingress       north band    port registers, 2-entry queue for each
                       and centre    port and bank, registered ready
tce_slot_arbiter       die centre    round-robin grant for each bank,
                                     crossbar register
tce_response_return    centre and    merge register, response port register
                       north band
tce_fire_arbiter       south band    4-entry buffer for each bank, two banks
                                     for each fire port, port credits
tce_ring_node          south band    node 0 with the spine registers, ring
                                     entry and exit
=====================  ============  =========================================

Clocks, modes and corners
-------------------------

The core clock clk runs at 1.176 ns (850.34 MHz) and the ring clock ring_clk
at 8.0 ns. The two are asynchronous, and each crossing between them sits in
tce_sync or in a request and acknowledge handshake whose data are held while
the request is high.

=====  ===============  ================  ==============================
mode   scan_en          test_mode         clocks
=====  ===============  ================  ==============================
func   0                0                 clk 1.176 ns, ring_clk 8.0 ns
shift  1                1                 both 10 ns
=====  ===============  ================  ==============================

============  ======================  =========================
analysis      corner                  modes
============  ======================  =========================
setup         SS, 0.63 V, 100 C       func, shift
hold          SS and FF               func, shift
power and IR  TT, 0.7 V               func (workload activity)
============  ======================  =========================

All corners are analysed with 5% on-chip variation, 35 ps of setup
uncertainty and 8 ps of hold uncertainty. The SRAM Liberty views exist for one
typical condition only, so timing that passes through an SRAM is an estimate
and carries 10% derating each way.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
reset synchronizer in each level. The logic behind a synchronizer uses
synchronous reset, because the ASAP7 scan flop has no asynchronous reset. In
test_mode the synchronizers pass the pin reset, so that the reset is
controlled from its pin during test.

The outputs that complete a transfer (reqN_ready, rspN_valid and
fireN_valid) are gated by the rst_n pin itself as well as by the synchronized
reset. A transfer can therefore not complete in the cycle in which rst_n
falls, even though the registers behind the synchronizer still see the old
state. After release, each bank runs an initialization sweep of 256 cycles
that writes a zero counter word at each address of both counter SRAMs and
chains trigger entry e to e + 1 in the four trigger SRAMs, all six macros in
parallel. The spine keeps reqN_ready low until all four banks report
init_done.

Bank pipeline
-------------

A bank accepts one operation every two cycles (an op slot). Each update needs
one read and one write of a single-port counter SRAM, so the slot is the
shortest period at which the counter macros keep up. The interface fixes the
bank latency from op_valid to rsp_valid at five cycles. The stages are as
follows, in bank cycles counted from the cycle in which op_valid is high.

=====  =================================================================
cycle  work
=====  =================================================================
0      op_valid and op_data at the partition pins, intake register loads
1      hazard-window lookup, counter SRAM address (index[0] selects the
       even or odd macro, index[8:1] is the address)
2      SRAM data (218 ps after the clock), SEC-DED syndrome registered
3      correction, forwarding of a window hit in place of the SRAM data,
       response fields formed, speculative head entry read issued (macro
       head_pointer[1:0], address head_pointer[9:2])
4      saturating 40-bit add, compare with the head threshold, pop using
       the successor fields of the head entry, response register loads
5      rsp_valid, rsp_port and rsp_data at the partition pins
=====  =================================================================

The 40-bit add and its forward path take one cycle beside the counter macros.
The correction of cycle 3 is kept apart from the add of cycle 4 because the
128-bit syndrome decode and the add with its compare do not both fit in one
period at the slow corner. The encoded word is written back in a cycle in
which its counter SRAM has no read, which exists because reads come at most
every other cycle.

Hazard window
~~~~~~~~~~~~~

The hazard window holds a counter from its lookup until its write-back has
landed. A lookup that hits the window takes the
newest corrected word from it instead of the SRAM data, so back-to-back
operations on one counter two cycles apart each see the result of the one
before. The window has HAZARD_DEPTH entries, planned at 16 and accepted from
8 to 24. The single-counter rate holds only while the window covers the whole
loop from lookup to landed write.

One operation enters a bank every two cycles, and an entry is held from the
lookup in cycle 1 to the landed write-back about five cycles later, so three
entries cover the loop. An entry is freed when the last write pending on
it lands, and one counter takes one entry however many operations it has in
flight. A pop or insert keeps its counter in the list manager's item queue,
not in the window. Traffic therefore fills few entries: ``make window-peak`` reports a
peak of 2 valid entries in any bank over the sustained workload and 3 over
random traffic with all four ports saturated. Every depth in the accepted
range covers the loop, and HAZARD_DEPTH is set by size (section Size). The
entries beyond the third are not reached by any run of the testbench.

Each update with a valid head reads its head entry in cycle 3, before its
compare is known. The successor pointer, threshold and valid bit are then
ready with the compare of cycle 4 and are forwarded into the compare of the
next operation on that counter two cycles later. One pop for each update
costs no extra slot, which lets back-to-back increments of one counter fire
one entry each at one fire every two cycles.

Holder and hold
~~~~~~~~~~~~~~~

The rules below decide the outcome where operations meet on one counter. They
were model-checked for the released list manager before the counter loop was
written, as the model-checking notes describe. The rules of release 1.6's
list manager, which works beside the pipeline, are model-checked by the
models of section Respin list manager of those notes, error paths aside.

1. Operations on one counter take effect in grant order, and each reads the
   newest word.
2. A counter is held while the list manager's item queue (six items) holds an
   item of it. Its oldest item is its holder, which is a second pop for one
   update, a queued append or an insert of the list manager.
3. While a counter is held, operations on it update the count and skip the
   compare, and an update raises only the newest item of the counter to its
   new count. Operations on other counters compare as usual. Each item keeps
   the highest count reached from its own operation up to the next item of
   its counter, and the window entry keeps only the counter word while writes
   to it are pending. Each item fires and pops against its own highest count,
   and the holder pops while that count reaches the head threshold.
4. Appends to a held counter queue behind the holder in grant order. A queued
   append keeps the highest count reached since its grant, including the
   count at the grant. When its turn comes it fires if that count reaches its
   threshold, and is inserted otherwise.
5. An append is answered without error only when it owns a reserved trigger
   entry. The list manager keeps the number of free entries less the
   reservations, and an append that finds it at zero, or finds allocation
   stopped, is answered with error. An append whose threshold is reached at
   its grant needs no entry.
6. A second pop and a head insert take an empty slot. The bank asks for one by
   raising hold. If hold is high in cycle t, the spine grants the bank nothing
   from cycle t until hold falls, so op_valid is low from cycle t + 1 and only
   the operations granted before then still arrive. The list manager sends its
   operation in a cycle in which hold is high and was high in the cycle
   before, and in which no operation entered the bank in the cycle before.
   It stops asking for hold in that cycle, so hold falls in the next unless
   something else keeps it high. A head insert asks for hold from its compare
   until its head operation, through the wait for updates and an allocation
   read. Walks and entry writes take no slot. Hold is also high while three or
   more items are queued, because up to three operations granted before hold
   rises can each still add an item, and while the list manager has waited two
   cycles for a trigger macro that the loop's head reads and chain writes
   take, so that a stream of operations cannot keep an item from its entry.
   Fire-queue places are reserved for those operations. The window needs no
   reservation, since at most three of its entries are ever valid (section
   Compact derivative).
7. An entry returns to the free list only after its fire is in the fire
   queue.

The list manager works on the oldest item while the bank goes on taking
operations. Each item carries the head fields that its own operation left in
the counter word, and a retiring item passes the head that it leaves to the
later items of its counter. An append that makes a new head asks for its slot
from its compare on when no item is queued. It waits while an update of its
counter is in cycles 1 to 5 after its op_valid, and fires at once without an
entry if those updates have reached its threshold. Otherwise it takes an
entry, writes it and sends the head operation. It releases its counter in that
cycle when no operation on the counter is in cycles 1 to 5, and five cycles
later otherwise, after the operations ahead of the head operation have raised
its highest count. An
insert behind the head walks, writes the new entry and its predecessor, and
releases its counter without waiting. An entry freed by a pop is taken next
without a read, since the list manager keeps the free head that its chain
write holds. The list manager's fires wait for a cycle in which the loop sends
none.

The wake input is high in each cycle that precedes one in which op_valid or
fire_credit is high, and op_valid does not come in two consecutive cycles.

Memories
--------

========================  =====  ========================  =====================
macro                     count  size (um)                 contents
========================  =====  ========================  =====================
fakeram_256x128           2      16.72 x 84.0              512 counter words,
                                                           even and odd index
fakeram_256x64            4      16.72 x 42.0              1,024 trigger
                                                           entries
========================  =====  ========================  =====================

Trigger entry e lies in macro e[1:0] at address e[9:2], so a list walk and
successive pops spread over all four trigger macros. The behavioural
model of these macros in the kit ORs the write data into the old word. The project has
separate simulation models, which write plainly and return the old word in the
cycle after an access.

Counter word
~~~~~~~~~~~~

=========  ==============  ===================================
bits       field           notes
=========  ==============  ===================================
39:0       count           saturates at 2^40 - 1
79:40      head threshold  threshold of the head entry
89:80      head pointer    entry number of the head
90         head valid      the list is not empty
119:91     zero
127:120    check bits      SEC-DED over bits 119:0
=========  ==============  ===================================

The 91 bits of state fill 120 data bits with 29 to spare. Correcting one error
in 120 data bits takes r check bits with 2^r >= 120 + r + 1, which gives
r = 7, and one more bit of overall parity detects a second error, so the code
is (128,120) and fills the macro word exactly. The RTL builds it in the
odd-weight-column form, in which the 56 + 56 + 8 columns of weight 3, 5 and 7
cover the 120 data bits, an odd syndrome is a single error and a non-zero even
syndrome a double error. Three or more flipped bits in one word are beyond
what the code guarantees.

Trigger entry
~~~~~~~~~~~~~

=======  ===============  =============================================
bits     field            notes
=======  ===============  =============================================
11:0     action           action handle sent in the fire word
51:12    next threshold   threshold of the successor
61:52    next pointer     entry number of the successor
62       next valid       a successor exists
63       parity           even parity over the whole entry
=======  ===============  =============================================

The head threshold is cached in the counter word and each entry carries the
threshold of its successor, so a pop needs one trigger read and a compare
does not wait for a trigger macro. Free entries are chained through the same
next pointer from a free-head register. A popped entry is pushed on the free
head, and an allocation takes the free head and reads it to find the next one.

Spine
-----

Each request port has a port register in the north band and a 2-entry queue
for each bank at the crossbar in the die centre. Ready is a register, low
while any of the port's queues could overflow, counting the request in the
port register and the one being accepted. The slot arbiter grants each bank
at most once every two cycles and each port at most once a cycle, in two
rounds of picks and accepts (see Slot allocation). It keeps the
fetch-and-adds, sets and appends of one port in port order across banks,
while posted increments may pass them. The granted operation goes through the
crossbar register to the bank's op_data, with the port number in bits 60:59.

Because all banks have the same latency and a port gets at most one grant a
cycle, a port receives at most one response a cycle, in grant order. The
response return selects the port by rsp_port and passes the word through a
merge register in the centre and a port register in the north band.

The fire arbiter in the south band serves banks 0 and 2 on fire0 and banks 1
and 3 on fire1, round-robin. Each bank link has a 4-entry buffer in the spine
and starts with 4 credits, and the spine returns a credit to the bank when a
word leaves that buffer. The fire-port credit counters follow the fire-port
rules of the interface specification.

Fetch-and-add latency
---------------------

The requirement is 12 cycles or fewer, the same for all banks, so that
responses return in order. The plan uses 10, counted from the cycle in
which reqN_valid and reqN_ready are both high (cycle 0).

=====  =============================================  ====================
cycle  stage                                          place
=====  =============================================  ====================
0      accept, the edge at its end loads the port     north band
       register
1      port register to the port's queue for the      north band to centre
       bank
2      grant and crossbar register                    centre
3      op at the bank input, intake register          partition edge
4      window lookup and SRAM address                 partition
5      SRAM data and syndrome                         partition
6      correction, forwarding, speculative head read  partition
7      add, compare, pop, response register           partition
8      response at the bank output, merge register    partition edge to
                                                      centre
9      response port register                         centre to north band
10     rspN_valid                                     north band
=====  =============================================  ====================

The RTL may add stages, for example on the long wires from the north band,
while the total stays at 12 or fewer and the same for all banks.

Throughput
----------

The ceiling is four banks at one operation every two cycles:
4 x 0.5 x 850.34 MHz = 1,700.7 operations per microsecond, against a
requirement of 1,700. The margin is 0.04%. A measured window of 2,000 cycles
(2.352 us) holds 4,000 slots, and 1,700 per microsecond needs 3,998.4 of
them, so at most one slot in the whole design may be lost in the window. The
sustained workload is therefore bank-striped (port N feeds bank N only), holds
no append or set, raises no hold, and uses back-to-back increments of one
counter in each bank with one fire for each increment.

Appends use the same slots as increments. In steady state with each fired
entry replaced by a new append, each bank sustains 0.25 increments and 0.25
fires a cycle when each replacing append goes behind the head of a counter
that no update reaches while the insert runs, since the increment and the
append take one slot each. An append that makes a new head also takes an
empty slot of its own (section Holder and hold, rule 6). That gives 1/6 a
cycle when the new head is on another counter with no other operation in
flight and the free head is the entry that the last pop freed, and at least
1/8 when the new head is on the counter that fires, whose increment may then
land while the insert holds it and pop in a slot of its own. Other mixes give
less: an append behind the head of the counter that fires makes the next
increment's pop an item (1/12 a cycle), and new heads in turn on one counter
or allocations that read the free chain give 1/9 and 1/7 (design review, R100
and R101). The full rate of both holds while preloaded entries last, which is
1,024 fires in 2,048 cycles for each bank, so the measured window is limited
to 2,000 cycles.

At full rate each fire port carries one word a cycle from two banks. With a
command engine that returns a credit one or two cycles after each word, the
8 credits of a port cover a credit round trip of up to 8 cycles, and the 4
credits of a bank link cover a round trip of up to 8 cycles at one word every
two cycles.

On uniform random counters with saturated ports, a model of in-order port
queues reached 1.45 updates a cycle, and the 2-entry queues for each port and
bank 1.71, against the ceiling of 2. That early model left out the registered
ready and the allocation rule. The cycle model of the spine (model/slot_model.py)
has both, and it repeats every one of the 4,000 accept cycles of the random
run of release 1.0.

=====================================  ==========  ===========  ===========
figure                                 planned     release 1.0  release 1.1
=====================================  ==========  ===========  ===========
sustained workload, per microsecond    1,700.7     1,700.68     1,700.68
random traffic, updates a cycle        1.686       1.587        1.683
fetch-and-add latency, cycles          10          10           10
=====================================  ==========  ===========  ===========

The measured columns come from the FIGURE lines of the workload, random and
latency runs. The random run keeps all four ports full of uniform increments
of private counters, once the shared counters' appends are linked in, and
counts the accepts over a window of 400,000 cycles that opens 2,000 cycles
after the ports fill and closes while every port still holds requests. Over
seeds 1 to 10 its figure has a standard deviation of 0.0016 with the
allocation of release 1.1 (mean 1.6840, lowest 1.6816) and 0.0015 with that
of release 1.0 (mean 1.5884, highest 1.5913; make respin-random-seeds). The
random row is that run with seed 1 on the release 1.6 design: 1.5871 with
the one-round allocation of release 1.0 (make respin-random-long-bad) and
1.6826 with the allocation of release 1.1, which the later releases keep
(sign-off runs RT5, RGT3 and RCT3). In release 1.0 a bank whose chosen port
is taken by another bank in the same cycle loses its slot, which the
allocation of release 1.1 mends.

Slot allocation
~~~~~~~~~~~~~~~

Each of the rules below was run in the cycle model on the traffic of the
released bench's random run (seed 1, its 1,000 increments a port, taken from
its trace with the banks' hold), on 20 other
seeds of uniform traffic, and on 20 seeds of traffic in which three ports
send nine requests in ten to bank 0. The wait is the largest number of
cycles in which a queue head was eligible and not granted.

==========================  ========  ============  ========  ========  =========
rule                        random    uniform mean  lowest    wait      hot wait
==========================  ========  ============  ========  ========  =========
one round (release 1.0)     1.570     1.573         1.539     7         5
two rounds                  1.621     1.634         1.597     7         7
two rounds, urgent first    1.686     1.671         1.625     21        1,866
booking over the two-cycle  1.615     1.633         1.603     13        24
slot
two rounds, aged and        1.686     1.677         1.649     8         7
urgent first
the same, hold of the       1.685     1.675         1.642     8         7
cycle before, a loss in
every waiting cycle
present hold, aged heads    1.686     1.675         1.642     8         7
at a port in order of
their last grant, a loss
in every waiting cycle
(chosen)
==========================  ========  ============  ========  ========  =========

A second round alone gains little, because a port whose queue for one bank
is full holds its ready low and stops feeding the other banks. Serving such
queues first (urgent) removes most of those stalls. On its own that class
starves a head whose queue is not urgent, as the hot-bank traffic shows, so
a head that has waited 7 eligible cycles goes ahead of both other classes, at
the bank and at its port. A booking rule, in which a bank
that is taking an operation reserves a port left free for its next open cycle,
was tried as the second candidate and gave no more than the second round.

The rule of the last row gives 1.686 on that traffic, and the patched RTL
gives the same figure with every accept cycle equal to the model's
(``make model-slot``). The goal of release 1.1 is therefore at least 1.68
updates a cycle, measured by the random run over its window of 400,000
cycles (section Throughput), whose spread between seeds is well below the
rule's distance from the goal. Port order of fetch-and-adds, sets and appends
is kept because eligibility is decided before the rounds and each port takes
at most one grant a cycle. The first round decides in the same cycle as
release 1.0 (cycle 2 of the latency table), so the latency stays 10 cycles.

The partitions' hold arrives at the spine about 456 ps after the clock. The
second form of the rule therefore read each bank's hold of the cycle before
and let the present hold mask only the final grant. That cannot bound the
wait: with three banks that want one port and holds that are free, whatever
the rounds choose, the hold of the chosen bank can rise in that cycle, the
match is dropped, and every other bank in the rounds counts a loss for its
head, so the losses grow by one in every cycle without end. The chosen rule
keeps the present hold in the rounds, as release 1.0 did, and forms each pick
and accept as a choice of the first request in an order that comes from
registers and the ports' queue terms alone (the classes, the pointers and the
ports' orders). The hold then masks a bank's offers in both rounds and
enters each choice only at its last levels. It still passes both rounds,
since the ports that the first round takes decide the second round's picks
of every bank. A held bank takes no port, and a bank is served in the cycle
in which its hold falls.

Among aged heads a port takes the bank that it accepted least recently in a
first round, and it takes the rest round-robin. A pointer alone can pass a
waiting bank while that bank is busy or held, and with holds free that lets
an aged head wait without end. With the order, a grant to another aged head's
bank only ever puts that bank behind the waiting one, and ``make
slot-proof`` proves that every head is granted within 22 eligible cycles
(interface specification, section Ordering). Using the order for every offer
proves the same bound but gives 1.668 on the random run, because it changes
which bank a port takes among equal offers.

The arbiter adds 72 registers: the ages of the 16 queue heads (48) and each
port's order of banks (24, 6 bits a port). Its logic is two picks and two
accepts deep where release 1.0 had one of each, so the banks' second picks
are formed beside the first accepts, from the ports that no bank picked
first. Synthesis of the patched top aims at 90% of the period (SYNTH_AIM),
because the patch and the incremental layout take margin and synthesis sees
the partitions' hold outputs as free inputs. It gives 15,194 standard cells
against 14,341 and meets the clock with 88.8 ps to spare in its own timing.
In the layout's timing of the same netlist with ideal wires and the
partitions' slow views (``make eco-synth-timing``), the worst setup path
keeps 226.8 ps and the paths from the partitions' hold pins keep 303.4 ps or
more. The partitions are unchanged, so HAZARD_DEPTH stays 20 whatever the
spine adds.

Size
----

Each of the six macros of a bank has its data, address, write-enable and
chip-enable inputs registered against a hold time of 50 ps in the SRAM model.
The two counter macros have 138 such inputs each and the four trigger macros
74 each, 572 in all. With 8 ps of hold uncertainty and hold buffers of about
12 ps each at FF, an input needs about five buffers, so about 2,800 hold
buffers are expected in each partition after clock-tree synthesis. They are
counted on a separate line to avoid reading them as logic growth.

The requirements estimate about 22,000 cells a partition and 15,000 in the
spine. Trial layouts at the final window depth put the spine near 18,000 and
the partition near 21,250, so the plan's per-level sizes are corrected as
below, keeping the total of about 103,000.

=========================================  =============  =============  =============  ===========
item                                       requirements   corrected      measured       release 1.6
=========================================  =============  =============  =============  ===========
partition, synthesized                     not planned    about 18,100   18,110         21,343
partition hold buffers                     about 2,800    about 1,200    1,210          not counted
partition as placed                        about 22,000   about 21,200   21,239         25,597
four partitions                            about 88,000   about 84,800   84,956         102,388
spine, synthesized                         not planned    about 14,300   14,341         15,456
spine as placed                            about 15,000   about 18,000   17,900         19,924
all levels as placed                       about 103,000  about 103,000  102,856        122,312
=========================================  =============  =============  =============  ===========

Measured counts are standard cells without fill, tap or decap cells, from
the finished layouts of commit 179c2df built from an empty build folder
(partition 4,280 registers, HAZARD_DEPTH 20), as the sign-off command's
placement check counts them, tie cells included. Hold buffers are the cells that hold repair added. They
are fewer than first planned because the SRAM clock pins are hung on the
register tree after it is built, ahead of the nearest leaf, so the SRAMs are
clocked close to their flops. The spine grows by 25% in layout, mostly from
repeaters on the long wires of its 293 um column, port buffers and hold
buffers on the zero-budget port paths; the spine growth record in runs/
breaks this down.

The 850 MHz design of release 1.6 (runs RB3 and RT4) holds 442 spare and
tie cells in each partition and 221 in the spine, and its list manager keeps
six items of 155 bits where the released one kept four of 103, about 900
cells an item after synthesis. All levels then place 122,312 cells, 19% over
the requirements' estimate.

HAZARD_DEPTH is the design's one sizing parameter. One window entry holds
104 registers (a pending-write count of 3 bits, the 9-bit index and the
92-bit counter word: count, head threshold, head pointer, head valid and
poison) with its index comparator and its share of the forwarding
multiplexer, about 380 cells after synthesis. Inside the accepted range of 8
to 24 it is set to the depth whose layout brings the placed count of all
levels nearest the planned size. Depths 18, 19 and 20 were carried to the
finished layout of both levels and placed 101,694, 103,738 and 103,521
cells, so HAZARD_DEPTH is 20 (the window depth record in runs/ gives the
arithmetic). The window read was later made defined for identifiers past the
last entry. Built again from an empty build folder, depth 19 places 101,978
cells and depth 20 places 102,856, so depth 20 stays nearest.

Floorplan
---------

Partition
~~~~~~~~~

The outline follows from 53% utilization counted over cells and macros. The
cell area is estimated from the planned counts and the kit's cell sizes (row
height 0.27 um).

===============================  ======  ==========================  ========
item                             count   size                        um²
===============================  ======  ==========================  ========
registers (SDFHx1)               3,300   1.35 x 0.27 um              1,203
hold buffers (HB1xp67)           2,800   0.216 x 0.27 um             163
other logic                      15,900  mean of about 0.08 um²      1,272
counter SRAMs                    2       16.72 x 84.0 um             2,809
trigger SRAMs                    4       16.72 x 42.0 um             2,809
total                                                                8,256
outline at 53%                                                       15,577
===============================  ======  ==========================  ========

At an aspect of 1:1.33, inside the allowed 1:1.2 to 1:1.5, this gives about
108 x 144 um. The height is a whole number of rows (533 rows are 143.91 um).
The macros take 36% of the outline, so the standard cells sit at a density of
about 27% in the rest, which leaves room for the 1,090 SRAM signal pins to be
reached.

The SRAMs stay upright (R0 or MY), because their pins are M4 squares on one
long edge and M4 runs horizontally. Rotated by 90 degrees no pin could be
entered along M4. They stand in three columns along the west edge:

- counter SRAM 0 over trigger SRAM 0 (84 + 42 = 126 um)
- counter SRAM 1 over trigger SRAM 1 (126 um)
- trigger SRAMs 2 and 3 (84 um)

The macros are placed MY inside the partition, so all pin edges face east,
towards the logic or towards a pin channel of about 8 um in front of the next
column, where the hold buffers of that column also sit. Wires leave the
channels over the next column on M5 and M6. Three columns of 16.72 um and two
channels take about 66 um of the 108 um width, and the 18 um of height below
the columns remains as full rows along the south edge. The counter loop sits
east of the columns, level with the counter SRAMs, and the list manager and
fire queue level with the trigger SRAMs. A strip of about 20 um along the
east edge holds the intake, response and fire logic and the pins.

All partition signal pins are on the east edge, which faces the spine. The
request, response and clock pins sit around the middle of that edge, so the
crossbar in the die centre is equally far from all four banks, and the fire,
ring and scan pins sit in its lower part. In the MY copies the same edge
faces west, still towards the spine, and the pin order from north to south is
unchanged, so one abstract serves both orientations. The partition routes on
M1 to M6 and has its supply pins on M6.

The outline was set again once HAZARD_DEPTH was fixed by size (see Size),
at 53% starting utilization over cells and macros. The frozen partition
outline is 112.752 x 143.910 um (aspect 1.28), die and core alike. The width
is 261 placement steps of 0.432 um, so the mirrored copies keep their pins and
rows on the top's grid. The added width holds logic only, so the memory
columns keep their places and orientation on the west edge, and every pin
keeps its height on the east edge. The outline and the pin places of the
placed layout are frozen in flow/frozen/tce_bank.toml, and the floorplan
check fails on any difference.

Top
~~~

=========  ===========  ==============================  =========================
instance   orientation  place                           lower-left corner (um)
=========  ===========  ==============================  =========================
u_bank0    R0           north-west                      (0, 160)
u_bank1    MY           north-east                      (137, 160)
u_bank2    R0           south-west                      (0, 10)
u_bank3    MY           south-east                      (137, 10)
=========  ===========  ==============================  =========================

The frozen die is 249.696 x 315.900 um, from two partitions of 112.752 um, a
spine column of 24.192 um, a 12.15 um north band, a 5.13 um plain channel and
a 10.8 um south band, each snapped to the 0.432 um and 2.16 um grid of the
partition copies; the top pin order is that of flow/top/pins.tcl, and
flow/frozen/tce_top.toml holds the die, every pin's place and the partitions'
places as frozen. The first
sketch below was about 240 x 316 um. Its width is two partitions and a spine column
of about 24 um (108 + 24 + 108). Its height is a 12 um north band for the
request and response ports, two partitions of 144 um with a plain channel of
6 um between them, and a 10 um south band for the fire ports, the ring and
scan (12 + 144 + 6 + 144 + 10). Plain channels must be at most 10 um wide.
The top routes signals up to M7, and M8 and M9 carry the supply mesh.

The north and south bands run the full die width because the die is a
rectangle whose width the two partitions and the column set, and the bands
must be as tall as the port registers and fire logic over the column need.
No other reason applies: the 494 north pins take 76 um of edge (86.4 to
162.4 um), the supply mesh would cover the die either way, and the cells of
both bands sit over the column alone. Outside the column the bands hold
225.5 x 22.95 um = 5,175 um² (6.6% of the die) without a cell, of which only
the north band between 86.4 and 162.4 um carries port wires.

The column width is set by its vertical wires. Just north of the die centre
it carries the 296 request and ready wires and the 196 response wires of the
four ports, the 127 op and response wires of each north partition, and the
fire, ring and scan wires of the north partitions on their way south, about
800 signals in all. A 24 um column holds about 1,540 vertical tracks on M3,
M5 and M7 (pitches of 36, 48 and 64 nm), so the column runs at about half of
its tracks before supply straps. In the north band each half brings about 250
port wires from the pins towards the port registers in the centre, against
about 440 horizontal tracks of M4 and M6 in 12 um.

Partition port budgets
----------------------

Each partition port on clk is a register at the pin on the partition side,
while the spine side carries the long wires and the grant and merge logic.
The budgets therefore give the larger share of the period to the spine. They
are counted from the mean clock arrival at the registers, and are derived
from these slow-corner figures of the kit:

- register clock to output about 95 ps (DFFHQNx1 at 3 fF)
- register setup about 50 ps
- a BUFx4 driving 40 um of wire and the next buffer about 55 ps, which is
  about 1.4 ps/um of buffered wire
- one gate level about 25 ps

==================================  ======================================  =======  ======
path                                outside the partition                   outside  inside
==================================  ======================================  =======  ======
crossbar register to op_valid,      clock to output, up to 120 um of wire   265 ps   85 ps
op_data and wake                    from the die centre
south band to fire_credit           clock to output, up to 200 um of wire   375 ps   85 ps
rsp_valid, rsp_port and rsp_data    up to 120 um, merge select (3 levels),  295 ps   130 ps
to the merge register               setup
hold to the slot arbiter            up to 120 um, grant logic (8 levels,    420 ps   130 ps
                                    about 10 with release 1.1's rounds),
                                    setup
fire_valid and fire_data to the     up to 200 um, buffer write (2 levels),  380 ps   130 ps
fire buffer                         setup
==================================  ======================================  =======  ======

The inside column is a pin buffer and setup for inputs, and clock to output
with about 20 um of wire for outputs. The longest outside path (hold into the
grant) needs 420 ps and the longest inside path 130 ps. The budget is set at
55% of the period outside, which leaves the spine 647 ps, 1.5 times its need,
and the partition 529 ps before the 35 ps uncertainty. At 60% the partition's
intake path (op_valid to the intake register) kept only 6 ps after synthesis,
because the intake also decodes the operation, so the extra margin stays
inside.

===============================================  ========  =========================
ports                                            clock     budget
===============================================  ========  =========================
op_valid, op_data, wake, fire_credit             clk       input delay 647 ps (55%)
rsp_valid, rsp_port, rsp_data, hold, init_done,  clk       output delay 647 ps (55%)
fire_valid, fire_data
ring_in_valid, ring_in_data                      ring_clk  input delay 3.2 ns
ring_out_valid, ring_out_data                    ring_clk  output delay 3.2 ns
scan_en, test_mode, scan_in, scan_out            shift     55% of 10 ns, chain 2 40%
===============================================  ========  =========================

The ring ports take the same 3.2 ns as the ring ports of the top, because one ring
hop between partitions is a register-to-register path of the same kind.

Clocking
--------

Each partition has one root clock gate (tce_clock_gate) ahead of its tree.
The tree reaches the six SRAM clock pins and all flops of the core domain,
port registers included, so they all sit on one balanced tree. Only the
gate's enable register, the reset synchronizer and the core-side
synchronizers of the ring crossings are ungated.

The gate is open while the reset is asserted, during the initialization
sweep, while anything is in the pipeline, the window, the list manager or the
fire queue, while fire-link credits are outstanding, while a ring access waits
at a crossing, and in the cycle after wake. The enable register loads the OR
of these conditions and of op_valid, fire_credit and wake at the pins, so
the gate is open in cycle t + 1 whenever one of them is high in cycle t.
Because the enable register loads from wake at the start of the cycle in
which op_valid or fire_credit arrives, the gate passes the edge that
captures it, and op_valid keeps it open for the lookup in the next cycle.
In the released design
(releases 1.0 to 1.3, the grades and the compact derivative) the root gate
is the partition's only gate, so every core register of a partition is
clocked in each cycle in which the partition is awake. The spine gates each
request port, the slot arbiter, the response path and each fire port under
the same rule for reset. The low-power build adds gates below the root gate
for the window entries, the fire-queue entries and the list manager's items
(section Low-power build).

The top tree runs from the die centre in a symmetric trunk to the four
partition clock pins and balances them against the spine registers. The
clock pins sit at mid-height of the partition edges, 74 um above and 76 um
below the die centre, so the trunk branches differ by 2 um (under 3 ps). Port
registers must arrive within 30 ps of the mean at all corners, and hold
across the mirrored instances is checked in flat timing.

Power
-----

The static IR-drop limit is 3% of the supply on each rail, 21 mV at 0.7 V. It
is shared because the drops of the two levels add.

=========  =====  =====  ====================================
level      share  drop   path
=========  =====  =====  ====================================
top        2.0%   14 mV  supply sources to the partition M6 pins
partition  1.0%   7 mV   partition M6 pins to the cells
=========  =====  =====  ====================================

Each SRAM is counted at 2.5 mW (an estimate), which is 15 mW or about 21 mA
for the six macros of a partition and 60 mW for the whole design, before
standard-cell power. The partition grid uses M1 and M2 rails with M5 and M6
straps, and the top's M8 and M9 mesh reaches the partition M6 pins through
via stacks.

The idle target is that standard-cell power with the clock running and no
traffic is at most 15% of the standard-cell power of the sustained workload.
In idle the clock still toggles the top trunk, the ungated registers of the
spine,
the four root-gate enable registers and synchronizers, and the ring domain at
125 MHz. SLVT cells must stay at or below 35% of the cells.

Test
----

Scan uses SDFHx1, which has a QN output only, so each chain inverts at each
stage. The flops are swapped to SDFHx1 after the floorplan and stitched by
location after the first global placement. Each chain stays in one clock
domain.

===========  ==========  ==============================================
chain        clock       flops
===========  ==========  ==============================================
2N, 2N + 1   clk         core flops of u_bankN, in two balanced halves
8            clk         core flops of the spine
9            ring_clk    ring-domain flops of all levels, in ring order
===========  ==========  ==============================================

Inside a partition these are scan_in and scan_out bits 0 and 1 (core) and
2 (ring).

The chains are not balanced. Chain 8 holds the spine's 3,842 core flops
against 2,087 in each partition chain, so a shift takes 3,842 cycles, 1.84
times the partition chains' length. The split follows the scan ports: each
partition has two core chains of its own, and the spine's flops were given the
one core chain left at the top. Spread over the nine core chains, the same
20,538 core flops would give about 2,282 flops a chain. Release 1.1 adds the
slot arbiter's 72 new registers to chain 8 (3,914 flops). Rebalancing without
new scan ports is left for a later release. In test_mode the clock gates are forced open, the reset
synchronizers pass the pin resets, and the SRAMs are disabled while scan_en
is high.

Verification
------------

The self-checking testbench is written from the interface specification
alone, independently of the RTL, and a Python reference model of the
engine at transaction level gives the expected responses, fires and
registers for a serial grant order. The bench runs are selected by
+test=NAME.

=========  =================================================================
run        shows
=========  =================================================================
workload   sustained bank-striped throughput (FIGURE increments_per_us) and
           the activity for power
latency    worst fetch-and-add latency over all ports and banks without
           contention (FIGURE fadd_latency_cycles)
idle       no traffic after reset and sweep for the idle power, then one
           request
random     all opcodes on all ports with shared counters, checked against
           outcomes that hold for any serial order, and the accepted rate
lists      list order, holders, appends, sets, saturation and the free list
errors     each error outcome through fault injection in the SRAM models,
           with the bank registers read over the ring
resets     each reset alone and together in mid-traffic, at the minimum
           length, and the first access after each
ring       all registers of all nodes, bad addresses and lost frames
saturate   uncorrectable-error and append-error counters of every bank held
           at 65,535 after more than 65,536 appends to poisoned counters
=========  =================================================================

The project's own scripts cover a scan shift simulation through each chain,
in which no SRAM may see an access, a four-state simulation in which no
control output is unknown after reset, flat timing of the top with all four
partitions and their parasitics, and the floorplan rules (utilization,
channel widths, pin sides, macro orientation, chains and routing layers).

1 GHz grade
-----------

The 1 GHz grade is the same design built anew at a core period of
1.000 ns (2.0 G increments/s over the four banks). It keeps the function of
release 1.1: the partition's RTL is the released one with HAZARD_DEPTH 20,
and the spine's is the released one with the slot-allocation patch. It is a
drop-in replacement for the 850 MHz grade, so the partition outline
(112.752 x 143.910 um), the die (249.696 x 315.900 um), the pin orders, the
partition places and orientations and the channels are those of the frozen
floorplan. The ring clock stays at 8.0 ns, shift at 10 ns, and the
uncertainty, the 5% OCV and the memories' 10% derate are unchanged. Each
level's grade constraints set the period and, at the top, the port budgets,
and then read the 850 MHz grade's file, which takes those values where they
are set and its own otherwise. A settings file for each level holds what
else differs in the layout, with its reason.

Port budgets
~~~~~~~~~~~~

The top's port budgets keep the 850 MHz grade's shares of the period, as the
specification gives them. That leaves the top's own logic behind each port
the period less the budget and the 35 ps uncertainty.

==================  ===============  =============  =========================
ports               850 MHz          1 GHz          left inside at 1 GHz
==================  ===============  =============  =========================
req*, req*_ready    530 ps           451 ps         514 ps
rsp*                530 ps           451 ps         514 ps
fire*               470 ps           400 ps         565 ps
ring_in_*           3.2 ns           3.2 ns         4.765 ns (ring_clk)
ring_out_*          3.2 ns           3.2 ns         4.765 ns (ring_clk)
==================  ===============  =============  =========================

rst_n and ring_rst_n have no input budget. They are asserted asynchronously,
so their paths, the pin reset's gating of each port's ready and valid
included, are bounded to one period of their clock from the pin. In mission
mode scan_en and test_mode are held low by case analysis, so they start no
path there.

The partition keeps 55% of the period outside, which is 550 ps for the spine
and 415 ps inside the partition after the uncertainty. The outside needs of
the partition port budget table stand, because wire lengths and logic
depths on the spine side do not change with the period. The intake path is
the exception inside: op_valid and op_data are decoded before the intake
register, which takes about 320 ps of the 415 ps (the trial kept 31.8 ps),
where the table's inside column counts only a pin buffer.

==================================  =======  =======  ========  ========
path                                outside  inside   outside   inside
                                    need     need     budget    budget
==================================  =======  =======  ========  ========
crossbar register to op_valid,      265 ps   320 ps   550 ps    415 ps
op_data and wake
south band to fire_credit           375 ps   85 ps    550 ps    415 ps
rsp_valid, rsp_port and rsp_data    295 ps   130 ps   550 ps    415 ps
hold to the slot arbiter            470 ps   130 ps   550 ps    415 ps
fire_valid and fire_data            380 ps   130 ps   550 ps    415 ps
==================================  =======  =======  ========  ========

The budgets stay at 55% for every port. The intake keeps its 31.8 ps inside,
and moving its share outside would take margin from the hold path, which
binds at the top.

The hold input binds outside. Release 1.1 keeps the present hold in both
allocation rounds as late masks over orders formed from registers, about ten
gate levels from the partition pin to the grant registers where the table
counts eight. At 25 ps a level that is 250 ps of logic, with 168 ps for
120 um of buffered wire and 50 ps of setup, 470 ps of the 550 ps. Once laid
out the grant fans out to the crossbar's selects, which adds buffers: the
path is about 20 cells deep from the partition pin to bank_op_data and
binds the top (the grade's trial record in runs/).

Counter loop
~~~~~~~~~~~~

Stages 2 to 4 of the bank pipeline run between the counter and trigger
macros and their registers. The SRAM gives data 218 ps after its clock pin
(240 ps with the late derate) and needs 50 ps of setup on address and data.
The memories and the registers hang on the same partition tree, about
265 ps below the partition's clock pin, and the memories' own buffer adds
about 30 ps more, so a path out of an SRAM starts 535 ps into the cycle
against about 265 ps for a register. The figures below are those of the
trial layout at the slow corner. Every path through an SRAM is an estimate,
because the macros have typical-only timing views.

======================================  ==========  ======  ========
stage                                   logic (ps)  levels  slack
======================================  ==========  ======  ========
2  counter SRAM data to syndrome        577         8       +67.5 ps
3  correction to update registers       747         13      +106.1 ps
3  correction to head entry read        789         18      +51.1 ps
4  saturating add, compare and pop      781         13      +50.7 ps
4  head entry to result                 566         10      +84.6 ps
write-back to counter SRAM              303         5       +502.7 ps
======================================  ==========  ======  ========

The logic column counts from the launching pin, so it leaves out the clock
latency and the SRAM's clock to output. The 40-bit add stays in one cycle
beside the counter macros, and a pop still lands before the next compare, so
the loop needs no change for the grade. The syndrome of stage 2 is a tree of
full adders used as three-input XORs, the slowest cells of the loop at about
100 ps each. Moving the memories' clock earlier would gain on the read paths
only what it takes from the head entry read and the write-back, so the
memories' branch stays as built.

Power and IR drop
~~~~~~~~~~~~~~~~~

Each active SRAM is counted at 2.94 mW, the 850 MHz grade's 2.5 mW scaled
with the access rate. Six macros give 17.6 mW, about 25 mA at 0.7 V, in each
partition and 70.6 mW in the whole design, before standard-cell power, which
scales with the clock as well. The grids are unchanged. Release 1.0's
sign-off drops were 0.25% (VDD) and 0.53% (VSS) in the partition and 1.14%
and 1.10% at the top, so scaled by 1,000/850 they give 0.29% and 0.62%
against the partition's 1.0% share and 1.34% and 1.29% against the top's
2.0%. Scaling leakage with the clock as well makes these upper estimates.
They rest on fakeram power figures, and sign-off's drop analysis gives the
grade's own.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis picks RVT and LVT cells. Flops are RVT. The partition's layout
repair may use SLVT. At the top, repair uses RVT and LVT, and SLVT is allowed
only after routing, in a closure stage that gives late cells a faster
threshold voltage of the same footprint until their paths keep 25 ps on
the extracted wires. The share is held by the SLVT check over all levels
(limit 35%), at 2.0% on the trial layouts against 2.7% for the 850 MHz
grade.

Scan
~~~~

The grade's top is laid out anew, so its chains are balanced with the same
scan ports. The spine built from the patched RTL has 3,914 core flops. Each
partition core chain ends on a segment of 203 spine flops, taken in the
gated order and given to the partition pin nearest its centre, and chain 8
keeps the other 2,290. The segments go behind and not ahead of the
partition chains so that every partition input keeps the net that the RTL
gives it. The nine core chains then hold 2,290 flops each, and chain 9 (ring
domain) 519. The longest chain is 8.4% above the mean of the ten (2,112.9),
within the 10% that the grade's scan check holds. A load takes 2,290 shift
cycles (22.9 us at 10 ns) against 3,914 in the 850 MHz grade.

Clock and hold
~~~~~~~~~~~~~~

The top's trunk is unchanged. Below the trunk, the 850 MHz grade's tree has
RVT buffers above the spine's clock gates and LVT ones below them, so the
gated branches move against the rest between corners. At 1.000 ns that cost
the port paths both setup at SS and hold buffers at FF, so the grade's tree
is LVT alone below the trunk. Hold across the mirrored copies at the fast
corner is judged by flat timing over both levels with all four placements.
The four copies share one abstract, and the trunk's branches to them differ
by under 3 ps. The shorter period does not change hold, but each level is
repaired anew on its own views. The ring crossings, which are bounded to one
core period, now have 1.000 ns, and their synchronizers are unchanged.

Throughput
~~~~~~~~~~

A bank takes one operation every two cycles, so four banks give at most
2,000 increments per us at 1.000 ns, which is the goal itself. The sustained
workload must lose no slot in its window, and the bench's clock runs at
1.000 ns (+period_ns=1.0), where it measures 2,000 exactly. Latency,
the random rate and the window cover are counted in cycles and do not
change with the period.

Layout constraints
~~~~~~~~~~~~~~~~~~

Layout timing leaves scan_en free so that hold repair sees the shift paths.
At 1.000 ns the request budget that scan_en takes at the top made its
fan-out to the ring node's flops the worst path of the trial (41 ps short
after routing), although sign-off holds scan_en low in mission mode and
times it at the shift clock. The grade's layout therefore gives scan_en no
input delay at the top, which keeps its hold repair, and sign-off's modes
are unchanged.

Compact derivative
------------------

The compact derivative is the 850 MHz block with a hazard window of 8
entries in each partition, the lowest depth that the specification accepts.
It keeps the function of release 1.1 (the spine with the slot-allocation
patch) and every target of the 850 MHz grade: clocks, modes, port names and
budgets, the IR shares, 2.5 mW per active SRAM, the SLVT share, the idle
ratio, latency of 12 cycles or fewer, 1,700 increments per us and 1.68
random updates a cycle. It is not the full-size design. Its cell limit is
the specification's 33,000 a partition, its area goals are at most
15,000 um² a partition and 73,500 um² for the die, and the requirements'
103,000 cells do not apply to it. The released layouts stay as they are.
The derivative's levels are tce_bank_compact and tce_top_compact, built by
the same flow with a settings file for each level. The partition module
keeps the name tce_bank, so its views replace the released partition's only
in the derivative's top, and the build folders keep the two apart.

Window depth and identifiers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window entry is valid while writes to its counter are pending. The intake
adds one to the entry that its lookup returns, and the write stage takes one
away when the write lands, so an entry lives from the cycle after its lookup
to the landing of the last write, five cycles or six when a read delays the
write. A pop or insert keeps its counter in the list manager's item queue,
not in the window, so holders take no window entries of their own.
Operations, the list manager's own included, reach a bank at most every
other cycle, so the read, correct, update, result and write stages hold at
most three operations, and at most three entries are valid. The twelve
entries removed from each partition were never reached by traffic in the
released design, and each took 104 registers and about 380 cells.

The bound is proved on the derivative's RTL by k-induction
(``make window-proof`` on release 1.3's, ``make respin-compact-window-proof``
on release 1.6's, whose list manager sends its own operations only in a
cycle with hold high in that cycle and the one before and nothing entering
the intake in the one before): each pending count equals the number of operations
in the five stages that carry its identifier, no more than three entries
are valid, and every lookup finds its counter's entry or a free one, which
is the intake's own assertion. The assumptions are the bank port rules of
the specification: op_valid never in two consecutive cycles, op_valid low
from the cycle after hold is high, wake ahead of op_valid, and a reset at
the start. The SRAMs' read data and the fire queue, ring node and register
file's outputs are free inputs, which over-approximates the bank. A limit of
two fails with a trace (op_valid in cycles 2, 4 and 6 to three counters), so
three is tight. The bound rests on the spine's side of the hold rule, which
the slot proof asserts for the arbiter but no proof covers for the whole
spine. Without that rule a bounded run reaches four entries.

The derivative's bench adds a directed case inside the lists run, which
tries to fill the window of bank 3 with inserts into long lists on 24
counters from all four ports while pops and second pops run, and with
bursts that bring one counter back every second slot behind zero to two
other valid entries. Every response, count and fire is checked against the
model. It reaches three entries, as the random runs do, and is the first
run of the bench to hit entries 1 and 2 of a window. On a window whose
lookup misses entries 2 and up it fails inside its own phase
(``make compact-window-case-bad``). ``make compact-window-peak`` runs the
window probe over all twelve runs of the bench and fails if any run reaches
a full window.

HAZARD_DEPTH 8 gives ID_WIDTH 3 in place of 5. The intake's hit, free and
lookup identifiers narrow to 3 bits (combinational), and the read table then
has exactly one row for each entry, so no identifier lies past the last
entry. Allocation does not rely on a spare code for a full window: the
intake asserts that every lookup finds a hit or a free entry, and the proof
shows that it always does. The counter loop carries the identifier in its
read, correct, update, result and write stages, which lose 2 bits each. The
partition's registers fall from 4,280 to 3,022, which is 12 entries of 104
and those 10. The testbench's reference model keeps counts, lists and fires
per counter and never models window entries, so neither it nor the bench's
checks change with the depth. The window probe takes its width from the
intake's parameter.

Outline and die
~~~~~~~~~~~~~~~

The partition keeps its height of 143.910 um (533 rows of 0.270 um), its
three memory columns on the west edge and the height and order of every pin
on the spine-facing east edge. Only the width changes. The depth-8 synthesis
gives 13,501 standard cells (3,022 registers), which with the macros cover
7,836 um², and the width is the widest multiple of the 0.432 um site that
does not start placement below 53%: 237 sites start at 53.18%, where 238
would start at 52.96%. The 24 sites removed are 10.368 um, three steps of
the 3.456 um grid that the site and the M5 strap pitch share, so the east
copies keep their phase to that grid.

=============================  ==================  ==================
item                           release 1.0         compact
=============================  ==================  ==================
partition width                112.752 um (261)    102.384 um (237)
partition height               143.910 um          143.910 um
partition area                 16,226 um²          14,734 um²
partition aspect               1:1.28              1:1.41
starting utilization           53.1%               53.2%
die                            249.696 x 315.900   228.960 x 315.900
die area                       78,879 um²          72,328 um²
=============================  ==================  ==================

The die is two partitions and the spine column of 24.192 um (seven steps of
3.456 um), so it narrows by twice the partition's 10.368 um and its axis
moves from 124.848 to 114.480 um. The east partitions stand at 126.576 um.
The north and south bands, the channel of 5.130 um and both pin orders are
kept, and the pin placer sets every top pin on the same track relative to
the axis, so each of the 590 pins lies 10.368 um west of its released place
and keeps its offset to the spine column and its port register. The port
paths are therefore as long as released. The derivative's outline, pin
places and partition places are frozen from its placed layouts in its own
records (flow/frozen/tce_bank_compact.toml and tce_top_compact.toml), which
its floorplan check holds, as the released records hold the released
layouts. The area goals leave 1.8% (partition) and 1.6% (die).

Size
~~~~

=========================================  ===========  ===========  ===========
item                                       release 1.0  release 1.1  compact
                                                        spine
=========================================  ===========  ===========  ===========
partition, synthesized                     18,110                    13,501
partition registers                        4,280                     3,022
partition as placed                        21,239                    16,263
of which hold buffers                      1,210                     972
spine, synthesized                         14,341       15,194       15,194
spine as placed                            17,900                    19,566
all levels as placed                       102,856                   84,618
=========================================  ===========  ===========  ===========

Counts are standard cells without fill, tap or decap cells, from the trial
layouts. The derivative's spine is release 1.1's built anew at 850 MHz, with
synthesis aimed 10% below the period as for the ECO. It grows by 29% in
layout against release 1.0's 25%: 2,362 repeaters against 1,959 and 1,218
hold buffers against 799, most of both on the deeper allocation logic
between the partitions' hold pins and the grant registers and on the
request ports.

Clock and hold
~~~~~~~~~~~~~~

The top's tree is the 850 MHz grade's: a trunk from the die's north edge to
the centre and one branch to each row of partitions and one to the spine,
with the stock tree below. The top is balanced against the derivative's own
partition views, written one corner a session, since the partition's tree
with 3,022 registers has its own insertion delay. The trunk's geometry is
unchanged, so the branches to the mirrored copies differ as released.
Hold across the copies at the fast corner is judged by flat timing over both
levels with all four placements (``make compact-flat-timing``).

Scan
~~~~

Each partition core chain holds 1,458 flops and its ring chain 102, and the
four registers of the two reset synchronizers, which have an asynchronous
reset, are on no chain. The top balances its chains as the 1 GHz grade does:
a segment of the spine's core flops runs behind each of the eight partition
core chains, cut as (3,914 - 1,458) / 9 rounded down, which is 272. The
partition chains then hold 1,730 flops, chain 8 keeps the other 1,738 of the
spine's 3,914, and chain 9 (ring domain) holds 519. The longest chain is
8.0% above the mean of 1,609.7, within the 10% that the scan balance check
holds; that check bounds the longest chain only. A load takes 1,738 shift
cycles (17.4 us at 10 ns).

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAMs' 2.5 mW each are unchanged and the partition loses about a
quarter of its standard cells, so each partition draws less than the
released one, from a grid of the same pitches over a narrower outline. The
released sign-off drops were 0.25% (VDD) and 0.53% (VSS) in the partition
and 1.14% and 1.10% at the top. The partition's grid keeps every strap
pitch, so its drop is expected at or below the released one against a 1.0%
share. The top's bump array stays 6 by 8 at a 40 um pitch, centred on the
die, with VDD and VSS alternating, and each bump feeds the M9 straps of its
net under its 16 um pad at three points. On the narrower die the straps fall
under the pads differently, which gives 120 VDD and 96 VSS feed points
against the released 108 and 96. With less current, the top's drop is
expected near the released 1.1% against a 2.0% share. These are estimates, and
sign-off's drop analysis gives the derivative's figures.

Low-power build
---------------

The low-power build is the 850 MHz block with register clock gates below
each partition's root gate. It keeps the hazard window at 20 entries, the
function of release 1.1 (the spine with the slot-allocation patch) and every
target of the 850 MHz grade, and it is laid out from RTL to GDS in the
released outlines, partition places, die and pin orders, so that its
partition abstract and top pins replace the released ones one for one. Its
levels are tce_bank_lp and tce_top_lp, built by the same flow with a
settings file for each level. Besides the grade's targets it has two goals
on sign-off power, at most 29.6 mW for the partition and 123.2 mW for the
whole design, and the project's own target that the workload
standard-cell power of all levels, measured by ``make idle-power``'s script
with the same activity and window, is at least 25% below release 1.1's.

Gated groups
~~~~~~~~~~~~

At the sustained workload the registers and the clock tree take most of the
standard-cell power, and in a partition the window alone holds 2,080 of the
4,280 registers, of which no run holds more than three entries valid. The
trial record (runs/, record LP1) gives each register group's power and
load duty on the released netlists. A group gets a gate of its own when the
RTL already states its load conditions, so that the enable is exactly those
conditions, when a group of its kind loads in under half of the workload's
cycles on average, and when it has at least 8 registers. A closed ICGx1
costs about a third of one always-clocked flop's clock power (0.26 against
0.77 uW in the partition's sign-off power), so on power alone even one
register with a low duty would pay. The width of 8 is set by area and the
tree instead: each gate adds its cell, its enable decode and a branch that
the tree builder must balance. The smallest group gated here is a window
entry's tracking group of 12 registers, and no group with load conditions
in the RTL was left out by the width.

==========================  =====  ==========  ==============================
group                       gates  registers   load condition
==========================  =====  ==========  ==============================
window entry, counter word  20     92 each     write-back into the entry
window entry, tracking      20     12 each     lookup into the entry
                                               (allocation or hit), or a
                                               write landing on it
fire-queue entry            16     22 each     push into the entry
list-manager item           4      103 each    shift on retirement, creation,
                                               or a raise of its highest count
==========================  =====  ==========  ==============================

In the trial the window's counter words load in 2.5% of the workload's
cycles, its indices in 0.6%, the fire-queue entries in 3.1% and the items
not at all, since the workload issues no appends. The counter-loop stages,
the intake register and the port registers load in every second cycle, as
each partition takes an increment every second cycle, so a gate could take
at most half of their clock power. The four gated kinds would save
16.7 mW of release 1.1's 39.08 mW on paper, before the gates' own power and
the tree left above them, 11.0 mW of it in the counter words.

The 60 gates hold 2,844 registers of each partition (66.4%). The tracking
group is the entry's pending count (3 bits) and counter index (9 bits). The
count rises on each lookup into the entry and falls on each write landing
on it, and the index loads at allocation, which is a lookup, so one gate
serves both. An item's registers load only on the three conditions of the
table, and the reset of the holder's highest count in rule 3 of section
Holder and hold is carried out by them. Left on the root gate are the counter-loop stages (about 800
registers, which load in every cycle with no enable in the RTL), the intake
register, the port and SRAM data registers, the list manager's walk state,
pointers and counters, the bank registers and the ring node. Gating the
stages on their valid bits, or the ring node, is the next step if the
targets are missed. The spine is as released in 1.1 and gets no new gate.

Enables
~~~~~~~

Each gate is a tce_clock_gate, and its enable is the synchronized core
reset or the load condition of its registers, formed in the same cycle from
registers of the partition. The registers below a gate keep their own load
conditions, so a gate that opened too often would change nothing, and a
missed load would show as a changed result. The enables start at the
result, write and intake stages (window), the fire pushes and write pointer
(fire queue) and the list manager's retirement, the loop's create and raise
requests and the item's highest count (items).

An enable must meet the ICG's setup at the gate's own clock pin, which the
tree reaches before the registers below the gate. At SS the ICGx1 setup is
66 ps, and in the first layout the tree reaches the gates' clock pins 70 to
165 ps before their registers, so an enable has 135 to 230 ps less than a
path into the registers themselves. The longest enable is an item's raise,
which compares the 40-bit count of the result stage with the item's highest
count. Sign-off times every enable at the ICG's own setup check, with 5%
OCV, the 35 ps uncertainty and extracted parasitics, the reset term
included. In the first layout's sign-off (run LB1) the items' enables meet
it with 68.6 ps to spare at SS, the fire-queue enables with 157 ps, and the
window enables with more, against the partition's worst setup slack of
40.9 ps on other paths.

Reset, initialization and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate follows the root gate's rules for reset and test mode, not its
rules for the sweep and wake. It is open while the synchronized core reset
is high, so that the pending counts take their synchronous reset
and no register misses an edge in reset. After reset the enables are low
until the first access, because the result, write and intake valid bits and
the list manager's state are reset. The initialization sweep writes the
SRAMs only and loads no gated group. In test mode the ICG's SE pin, driven
by test_mode, holds every gate open, so scan shift and capture clock every
register as before. With scan_en low the same state is a capture cycle, in
which the engine operates normally and each register loads under its own
load condition alone (interface specification, section Behaviour in reset).

Clock tree and placement
~~~~~~~~~~~~~~~~~~~~~~~~

The placer puts each gate by its connections, between its enable logic and
its group. The tree builder builds a tree behind each gate and balances the
branches behind gates against the ungated ones. Measured from the root
gate's clock pin in the first layout, the registers behind the new gates
see the clock 271 to 296 ps later at SS and the ungated ones of the
counter loop 259 to 302 ps, and at FF 133 to 157 and 132 to 150 ps, so the
gated branches sit inside the spread of the rest at both corners. The
released partition's counter-loop registers sit at 222 to 232 ps (SS) and
112 to 124 ps (FF), so the deeper tree adds about 40 to 70 ps of insertion
at SS. The six SRAMs keep clock buffers of their own on the root gate's
tree, fed from the nearest leaf that is not behind a register gate, and
see the clock 291 to 326 ps after the root gate at SS (released: 239 to
255 ps). The constraints set no slew limit of their own on clock paths, so
the limit is the libraries' maximum transition, which the partition's
sign-off judges at every pin, the gates' and the SRAMs' clock pins
included.

The partition's views are written one corner a session, and the build's top
is balanced against them, so the longer insertion is seen at the top. The
top's tree is the 850 MHz grade's, and the partition's clock pin sees one
root gate as before, so the gated branches stay inside the partition. Hold across the
mirrored copies is judged by flat timing over both levels with all four
placements (``make lp-flat-timing``).

The top is laid out anew, so its chains are balanced as the 1 GHz grade's
are: a segment of the spine's core flops runs behind each of the eight
partition core chains of 2,087 flops, and chain 8 keeps the rest.

The partition's chains hold the released flops in the released lengths
(2,087, 2,087 and 102), stitched by location as released, but the flops
of each register gate follow each other, the groups in the order of their
mean place along the chain. A shift hop from a flop below one gate to a
flop below another carries the skew between the two subtrees and the
derate on the clock path that they do not share, which leave about 1 ps of
hold at zero skew after the uncertainty and the repair margin. Stitched by
location alone, 2,550 of the 4,276 hops crossed between gates, and hold
repair put 3,172 buffers in the partition against the released 1,208.
Grouped, 86 hops cross and 974 buffers remain (the low-power build's
second attempt record).

Power
~~~~~

In idle the root gate is closed, so the new gates change nothing there.
The idle target is a ratio, so it tightens as the workload power falls.
The first sign-off of the partition (run LB1) gives 28.33 mW against the
goal of 29.6 mW, of which the six SRAMs take 26.06 mW (the 11.06 mW of
their Liberty views and the 2.5 mW booked for each) and the standard cells
2.27 mW, against 5.14 mW released. With the spine of release 1.1 at
4.74 mW (run E4), the whole design is expected at 4 x 28.33 + 4.74 =
118.1 mW against the goal of 123.2 mW, and the top's own sign-off gives
the figure. The workload and idle standard-cell power of all levels come
from ``make idle-power``'s script on each design's own netlists and
parasitics, with the activity of its own simulation of the same bench runs
and window: release 1.1 takes 39.08 mW in the workload and 0.82 mW in idle
(2.1%), and the first layouts of the build 23.02 and 0.73 mW (3.2%), 41.1%
less in the workload.

Spare cells and metal-only change
---------------------------------

A late fix to a released block is made in the metal layers alone, with
every cell left where it stands. The released layouts hold no spare cells,
so release 1.5 lays out a spare-cell base of the 850 MHz design at both
levels and makes one functional change on the routed base with spares and
wires only. The base is the release 1.1 design (the released partition and
the spine with the slot-allocation patch) with release 1.1's own synthesis
netlists, laid out anew in the released outlines, pin orders, partition
places and feed points with the same flow and a settings file for each
level. It keeps every limit and target of the 850 MHz grade, die areas
included. Its levels are tce_bank_spare and tce_top_spare, and the change
on them is tce_bank_metal_eco and tce_top_metal_eco.

Spare cells
~~~~~~~~~~~

The kinds follow the gates that small fixes need. A missed inversion or a
weak net takes an inverter or a buffer. Most logic fixes are one or two
levels of two-input gates: NAND2 and NOR2 are the fastest, and AND2 and OR2
join an enable or a reset without an inverter. XOR2 serves a parity or a
compare. ASAP7 has no multiplexer cell, so an AO22 with one of the
cluster's inverters on its select stands in for one. AOI21 and OAI21 make a
gated term in a single stage, and a flip-flop gives a missing register
stage. The most used kinds come twice to a cluster:

=========  =======  ===========================================
kind       count    cell
=========  =======  ===========================================
inverter   2        INVx2
buffer     1        BUFx4
NAND2      2        NAND2x1
NOR2       2        NOR2x1
AND2       2        AND2x2
OR2        2        OR2x2
XOR2       1        XOR2x1
mux        1        AO22x1 (with an inverter)
AOI21      1        AOI21x1
OAI21      1        OAI21x1
flip-flop  1        DFFHQNx1
=========  =======  ===========================================

Each cluster holds these 16 cells and one TIELO cell, which ties every
spare input low, so the spares are static and a fix frees only the inputs
that it uses. A free spare inverter, its input still tied, gives a fix a
high level. A spare flop also takes the tie on its clock pin, which keeps
it out of the clock tree, and the chains are stitched before the spares
exist, so it is on no chain. A fix that uses it takes its clock from the
nearest leaf buffer by metal, within the tree's skew at sign-off, and adds
a register that no chain reaches. Spares and their tie nets are
dont_touch, so repair neither sizes nor removes them.

The weakest kinds in use (NOR2x1 and the x1 gates) drive with about
3.2 kOhm at the slow corner (the slope of their delay tables between 23
and 46 fF). On M2 and M3 (about 41 Ohm and 0.17 fF per um in the kit's RC)
a spare driving L um of wire takes about 0.54 L + 0.0035 L^2 ps, so 60 ps,
5% of the period, reaches about 75 um. A spare that goes between a driver
and its load needs both wires, so no point may lie more than about 37 um
from a cluster. The count sets a closer grid: clusters are spread on a
grid of at most 18 um over the partition's standard-cell area and of
22.2 um along the spine column. A grid point gets no cluster in the memory
halos (3 um beyond each memory, which takes in the pin channels between the
columns), in the partitions' halos (1.5 um), in the pin band along the
partition's east edge (the last 3.25 um), in the top's north and south
bands, in the middle channel, or where less than a fifth of the
surrounding pitch square is filled with cells (the partition's north-west
corner beside the memory columns). The partition keeps 23 of its 56 grid
points and the top 13 of 14.

=========  ========  =======  ===============  ======  =====
level      clusters  pitch    spares and ties  cells   share
=========  ========  =======  ===============  ======  =====
partition  23        18 um    368 + 23         21,574  1.7%
top        13        22.2 um  208 + 13         19,455  1.1%
=========  ========  =======  ===============  ======  =====

The spares are inserted after global placement and legalized with the rest
(the place stage's log line "spare cells"). All levels hold 1,680 spares
and 105 tie cells, and place 105,751 cells against release 1.1's 104,628
(make spare-cell-count). The top's chains are balanced as the 1 GHz grade's
are, a segment of the spine's core flops behind each of the eight
partition core chains of 2,087 flops, which closes the open point of the
850 MHz grade's long chain 8.

The change as gates
~~~~~~~~~~~~~~~~~~~

The change is first an RTL patch on release 1.1 (eco/metal_eco/rtl.patch),
which make applies to a copy. It clears the addressed counter or flag in
the cycle in which the ring node's core side serves a write, makes the
write answer status 0, opens the fire port's clock gate for the clear, and
keeps the frame's write flag and address through a ring reset. The patched
copy is synthesized as the release was, only as the reference that the ECO
netlists are proved equal to.

A served access to core state is the cycle whose closing edge loads the
node's acknowledge: request_seen is high, acknowledge low and core ready
high. Each gate takes register outputs, the QN pins of request_seen,
acknowledge and the ready register on clk and of frame_header[7] and
frame_address[7:0] on ring_clk, and no other net of the base, so the
change does not depend on how synthesis shaped the logic. The ring bytes
are data of the request and acknowledge handshake, held while the request
is high, so their new paths are part of the crossing's qualified data and
fall under its bound of one core period. Each cleared register group is
cleared through its own reset: every gate inside the group's input cone
that reads the synchronized core reset gets the reset and the clear
combined in its place, an OR2 where the pin is high in reset and a NOR2
from the reset's other polarity where it is low, each from the reset net
nearest the group. A combining gate that drives more than 12 pins does so
through the cluster's BUFx4. flow/metal_eco/plan.py finds those pins in the
base netlist and fails unless each such gate feeds the group alone and the
reset forces every register of the group to zero (make metal-eco-plan-bad
shows a shared gate refused). The write flag and address are kept through a
ring reset in the same way: their reset pins take the level of a released
reset, from a tie cell or a free inverter.

In the partition (47 gates and a tie-high inverter):

- the served write to 0x10 to 0x17 from request_seen, ready, acknowledge,
  the write flag and address bits 7 to 3: 3 NOR2, 3 AND2, 2 NAND2, 1 OR2;
- the low address bits decoded into the seven clears: 2 inverters, 4 NOR2,
  2 AND2 and 7 AND2 (clear_11 to clear_17);
- the reset of each counter combined with its clear: 7 OR2 and 7 NOR2, six
  of them behind a BUFx4, in front of 152 reset pins of the 128 counter
  registers;
- the response's address flag: a NAND2 and an AND2 give "served write to a
  counter", and an OR2 in front of the D pin of response[32] adds it to the
  old flag;
- the 4 reset pins of the write flag and address tied to the released
  level.

In the spine (18 gates and a tie-high inverter):

- the served write to 0x10 or 0x11 from the same registers: 3 NOR2, 5 AND2,
  2 NAND2, and an inverter with 2 AND2 for the two clears;
- each overflow flag's reset combined with its clear: 2 OR2;
- each fire port's clock gate opens for its clear: an OR2 in front of the
  ENA pin of g_fire_gate[f]'s ICG, which has no enable register, so the
  gate passes the edge that ends the access cycle. The gate's enable covers
  every cycle in which a register below it changes, so the extra edge
  changes nothing else, and equivalence proves the netlist against the RTL
  with the same enable;
- the response's address flag: an OR2 in front of response[32]'s D pin;
- the 4 reset pins of the write flag and address tied to the released
  level.

The ECO stage gives each gate the nearest free spare of its kind from the
centre of its known neighbours, and its report lists each gate, its spare
and that distance. The longest is 34 um in the partition and 53 um at the
top, whose spine change lies in the ring node and fire arbiters at the
column's south end, where the clusters of the column are the nearest. The
timing of every new path is read from sign-off.

Masks and timing risk
~~~~~~~~~~~~~~~~~~~~~

Every front-end layer, V0 and M1 is held by construction: no cell is
placed, moved, resized or removed. The new nets, the nets that gain or lose
pins (the register outputs, the reset nets whose pins move, the response
flag's and the clock gate enables' old nets) and the spares' tie nets are
routed in a session of their own on M2 to M4, with every other net held as
special wiring, and spliced into the base. A net that gains pins keeps its
wire; one that loses a pin is routed anew, because its old wire reaches
that pin, so it loses whatever wire it had above M4. So the change adds
shapes on V1 to V3 and M2 to M4 only. In the partition no net that loses a
pin runs above M5, and sign-off's frozen check holds M6 and V5. At the top
the clock gate enables ran up to M7, so M5 to M7 and V4 to V6 lose shapes
and no layer is held; the ECO record gives the shape counts.

The new paths start at registers of the ring node, cross at most eight
gates and end at reset pins and D pins, with about 400 ps of the 1,176 ps
period at the slow corner by the estimate above. request_seen and
acknowledge are ungated registers of the core side, and the counters sit
below the partition's root gate, whose clock arrives later, so hold on the
new paths at the fast corner is judged by sign-off and by flat timing over
both levels in all four placements, mirrored ones included. A reset pin
gains one gate, which only adds delay. The clock gate's enable is the
tightest new end, since the gate sees its clock earlier than the
registers. In scan shift the clears reach only D pins, reset terms and the
ICG's enable, which the scan muxes and the ICG's test input override, so
shift is unchanged, and the scan shift check runs every chain of both ECO
netlists. The spares add leakage only, since their inputs are tied, and
sign-off power gives it.
