New layout of the mended design
===============================

Release 1.6 mends two faults of the RTL and one of the top's route stage,
and lays out anew the 850 MHz design with the ring's clearing writes
(tce_bank_respin, tce_top_respin), its 1 GHz grade (tce_bank_respin_1ghz,
tce_top_respin_1ghz) and its compact derivative (tce_bank_respin_compact,
tce_top_respin_compact), since all three carry the fire arbiter, the list
manager and the top's route stage. The RTL change is eco/respin/rtl.patch
on the released RTL with the slot-allocation patch, and the metal ECO's
patch for the 850 MHz design. The bench change is eco/respin/tb.patch for
the 850 MHz design and eco/respin/tb_plain.patch for the two builds without
the clearing writes. Runs RB1 to RB3 and RT3 sign off the 850 MHz design,
RGB1 and RGT1 the grade and RCB1 and RCT1 the derivative, each with
--record.

Credit overflow one cycle before a word
---------------------------------------

The fire arbiter takes a credit in the cycle after its pulse and drops it
when the count is 8. The count falls with send, a cycle before the port
register shows the word, so in the word's own pin cycle a ninth credit found
7 and was counted: the port then held 8 credits where the command engine had
7 free places, and the overflow flag stayed clear. The limit is now judged
on the credits held plus the word at the pins. The bench's credits case
sends one word that the command engine keeps and places a ninth pulse at
each offset from the word's cycle; fire0_credit then reads:

===========================  ====  ====  ====  ====  ====  ====  ====  ====
pulse, cycles from the word  -6    -5    -4    -3    -2    -1    0     +1
===========================  ====  ====  ====  ====  ====  ====  ====  ====
before the mend              0x17  0x17  0x17  0x17  0x17  0x08  0x08  0x08
mended                       0x17  0x17  0x17  0x17  0x17  0x17  0x08  0x08
===========================  ====  ====  ====  ====  ====  ====  ====  ====

Appends that stopped the bank
-----------------------------

The released list manager asked for hold while any item was queued, began
an item only when every granted operation had passed the result stage, and
read the counter word through the loop for an item whose counter was not
the last one handled. An append that needed an entry therefore stopped its
bank for 13 to 16 cycles. The mended list manager works on the oldest item
while the bank goes on taking operations: an operation skips its compare
only when its own counter has an item, each item carries the head fields
that its own operation left, an entry freed by a pop is taken again without
a read, and hold is raised only for the slot of a head or pop operation,
while three or more items are queued (the queue now holds six), and after
two cycles without a trigger macro. The plan, section Holder and hold,
states the rules. The bench's steady runs (lists run, +steady, each port
feeding its own bank, credits back one or two cycles after each word, the
lowest bank of four):

======================================  =====  ===============  ======
case                                    bound  before the mend  mended
======================================  =====  ===============  ======
appends behind an existing head, incs   0.25   0.035            0.250
appends behind an existing head, fires  0.25   0.035            0.250
appends alone, appends                  0.25   0.062            0.250
replacing appends on other counters     1/6    0.040            0.167
the workload's counter refilled         1/8    0.048            0.135
======================================  =====  ===============  ======

The design review's rows R96 to R104 are the review of the change. R97 found
that a stream of later pops whose head reads and chain writes take the same
trigger macro kept an insert from its entry, so that an entry reached by
+150 fired behind 100 later fires, 223 cycles after its update. The list
manager now raises hold after two cycles without its macro, and the bench's
stream case (lists run, +stream) sees the entry leave with 6 later fires
ahead of it. The first sign-off, RB1, missed the mutant bar over all
modules with 25 of 30: two survivors lay in the head that a retiring item
passes on when a pop finds the counter poisoned. The specification now
states that an append queued behind such a pop is stranded (interface
specification, section Error outcomes), and the bench's queued case (errors
run, +queued) catches both; RB3 has 27 of 30.

The random run
--------------

The random run gives 1.665 updates a cycle on seed 1, against the 1.686 of
releases 1.1 to 1.5 and the goal of 1.68 that the tops' configurations
keep. Its measured phase follows a set of appends on shared counters. The
released list manager still held a bank when the phase began, which moved
that bank's slots against the others'; the mended one has finished. From a
settled start (300 idle cycles before the phase) the metal ECO design and
the mended design both give 1.665 (make respin-random-settled), and the two
give equal figures on seeds 2 to 10, so the spine's rate is unchanged. The
goal stays in the configurations, and its miss is a pending row of each
top.

Route stage of the top
----------------------

flow/top/route.tcl now starts the incremental route ahead of the repair.
The router rerouted no net in either order on the same clock-tree database
(incremental routing of 0 nets), because it keeps the repair's wires up to
date itself, and the routed DEFs of both orders were equal. The partition's
route stage repairs the design rules with test_mode free, since sign-off
judges slew in shift mode too: RB2 failed 13 pins over the slew limit at SS
(0.384 ns against 0.32) on an SRAM enable that test_mode gates, which the
repair had left as a constant net.

Sign-off
--------

========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============
configuration             run    verdict   setup ps    hold ps   mW        cells       mutants         coverage        IR drop
========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============
tce_bank_respin           RB3    PASS      +102.1      +16.0     29.49     25,597      90.0%, 75%      96.3%, 97.8%    0.24%, 0.42%
tce_top_respin            RT4    OPEN      +6.7        +18.7     122.27    19,924      90.0%, 70%      96.9%, 98.1%    1.07%, 1.04%
tce_bank_respin_1ghz      RGB1   PASS      +17.6       +18.2     33.57     25,934      90.0%, 75%      96.3%, 97.5%    0.27%, 0.41%
tce_top_respin_1ghz       RGT2   OPEN      +15.9       +16.3     139.02    19,239      90.0%, 75%      96.8%, 97.8%    1.22%, 1.19%
tce_bank_respin_compact   RCB1   PASS      +55.4       +16.3     28.28     19,861      96.7%, 75%      96.3%, 97.5%    0.24%, 0.43%
tce_top_respin_compact    RCT2   OPEN      +55.6       +19.0     117.62    19,803      96.7%, 75%      96.8%, 97.8%    0.88%, 0.89%
========================  =====  ========  ==========  ========  ========  ==========  ==============  ==============  ==============

Setup is at SS with 5% OCV and 35 ps, hold at FF, power at TT, cells as
placed without fill and taps, mutants over all modules and over the control
draw, coverage of lines and branches, IR drop of VDD and VSS. Own checks of
each lane passed on the same layouts: flat timing of the 850 MHz design +9.3
ps setup and +17.2 ps hold, of the grade +22.1 and +9.8 ps, of the
derivative +52.6 and +18.3 ps; idle power 2.2%, 2.1% and 2.2%; SLVT share
6.7%, 8.6% and 1.7%; chains +9.9%, +9.9% and +9.5% over the mean (limit
10%); equivalence of the finished 850 MHz partition; the four-state reset
run; window peaks of 2 and 3; the derivative's window bound proved; the
spare cells 1.6% of the partition and 1.0% of the spine. All levels of the
850 MHz design place 122,312 cells. The surviving mutants of the 850 MHz
partition are the ring reset into a crossing's core side (0), two window
entries beyond the third (14, 23), and in the control draw the walk parity
count's bit 15 (90), the loop's busy term (94), the fire queue's term of the
root gate's activity (95), a capture condition of the pop result that the
pop decision makes up for (103) and the fire flag of the result stage (105).

Not run or unchecked
--------------------

- The release run of make signoff in a fresh clone was not run for this
  release; the figures are those of the runs above in the main checkout.
- The models of the mended list manager (make model-respin) leave out its
  error paths and do not reach the queues' margins at their sizes.
- The partition's chain length in the tops' settings is release 1.5's
  (2,087 flops against 2,351), which leaves the chains +9.9% over the mean.
