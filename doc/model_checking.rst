Model checking
==============

Two Murphi models check the rules by which a bank orders and replays its
operations, and the message flow between the request ports, the spine, the
banks and the command engine. The rumur model checker explores every
interleaving of each model at the sizes given below, and ``make model`` builds
and runs both.

===========================  ===============================================
file                         contents
===========================  ===============================================
model/murphi/tce_pipeline.m  bank pipeline cycle by cycle, with its tables
                             and a serial reference
model/murphi/tce_messages.m  ports, slot arbiter, banks, fire links, fire
                             port, command engine and core reset
model/murphi/model.mk        targets model, model-deep and model-planned
===========================  ===============================================

Bank pipeline model
-------------------

Design
~~~~~~

One firing of the rule ``cycle`` is one clock cycle of the bank. The rule
``grant`` puts an operation on op_valid for the coming cycle. It is enabled
only when hold and op_valid were both low in the cycle before, so at most one
operation arrives every two cycles and none arrives after a cycle with hold
high. Each operation passes the stages below.

=====  ======================================================================
cycle  action
=====  ======================================================================
0      op_valid, intake register
1      window lookup. A miss reads the counter word and opens a window entry
       whose word is not yet known.
2      counter SRAM data
3      the word is taken from the window on a hit and from the SRAM data on
       a miss. The head entry is read with the forwarded head pointer.
4      add or set, compare, at most one pop and the response. The successor
       from the cycle 3 read becomes the head. The window is updated and the
       write-back is queued.
5 on   write-back in the first cycle without a counter read
=====  ======================================================================

A window entry stays open while an operation on its counter is in cycles 1
to 4, while a write-back of that counter waits, and while the list manager
holds an item of that counter.

The tables follow the word layouts of the design. A counter word holds the
count, head valid, the head pointer and the head threshold. A trigger entry
holds its action, next valid, the next pointer and the threshold of the next
entry, so the threshold of an entry is known only from its predecessor or from
the counter word. Free entries are chained through the next pointer from a
free head, and a count of free entries and a count of reservations are kept
beside it.

While no item is queued, an operation compares normally. An add or set pops
the head when the new count reaches it, and queues a pop pass when the
successor is reached too. An append fires at once when the count reaches its
threshold and is queued otherwise. While any item is queued, every arriving
operation updates the count and skips the compare. An add or set then raises
the highest count of the newest item of its counter, or queues a pop pass
when its counter has no item. An append is queued with the count at its grant
as its highest count.

The list manager starts when no operation is in cycles 1 to 4 and every
write-back has landed. It takes one step a cycle in queue order: a pop, the
fire of a queued append, or the insert of a queued append, with the walk
taken as one step. For a queued append the pass pops the head while its
threshold is at most both the highest count and the threshold of the append.
The append then fires if the highest count reaches its threshold, and the
pass goes on popping up to the highest count. An append that is not reached
is inserted after the entries of equal threshold. A popped entry returns to
the free list in the step that queues its fire.

Hold for cycle t+1 is high when an item is queued, including one queued in
cycle t, or when the queued fires, the operations not yet compared and one
more grant add up to more than the fire-queue depth. An append is answered
with error when the free entries less the reservations are zero. Otherwise it
reserves one entry until it fires or is inserted.

The serial reference applies each operation at its compare, which is grant
order, to a count and a sorted list for each counter. It records the
operation that caused each fire. When all operations of a run are done and
the bank is quiet, the end checks run and the model returns to its start
state.

Sizes
~~~~~

==========================  ======  ===========  ==========
item                        model   model-deep   design
==========================  ======  ===========  ==========
counters                    2       2            512
trigger entries             3       4            1,024
count range (saturating)    0 to 3  0 to 2       40 bits
thresholds                  1 to 3  1 to 2       40 bits
operations in a run         5       6            unbounded
list manager queue          3       3
fire queue                  3       3            16
write-back queue            2       2
==========================  ======  ===========  ==========

In each slot the spine can grant nothing, or an add of 1 to the maximum, a
set of 0 to the maximum or an append of any threshold, on either counter. In
each cycle the fire link can take a word or not. The counters are a scalarset,
so runs that differ only by the counter number are explored once.

Checks
~~~~~~

==================================  ==========================================
check                               how
==================================  ==========================================
count                               the word in cycle 3 and the response
                                    carry the count of the serial order
head                                when its counter has no queued item, the
                                    head threshold and action in cycle 3
                                    match the serial list
window                              a hit before the word is known is an
                                    error, and so is any read of an undefined
                                    field
ownership                           invariant: each entry is in exactly one
                                    list or in the free list, the free count
                                    matches the free chain, and reservations
                                    never exceed the free count
reservation                         an allocation finds a reserved entry, and
                                    an append answered with error never fires
exactly once                        a fire must be one that the serial order
                                    has made and that was not fired before.
                                    At the end the fired sets, the counts and
                                    the lists equal the serial ones
equal thresholds                    a fire finds every earlier append of its
                                    counter and threshold fired
one operation                       the fires caused by one operation leave
                                    in threshold order
queues                              no overflow of the fire queue, the list
                                    manager queue or the write-back queue
deadlock                            rumur stuttering detection
==================================  ==========================================

Message model
-------------

Design
~~~~~~

One firing of the rule ``cycle`` is one cycle of clk. Between cycles a handler
can present a request, which it holds until it is taken, the core reset can
be asserted once in a run and released after at least one cycle, the
initialization sweep can end, and fireN_link_up can rise. The cycle rule is
disabled once four cycles have passed since the release with link_up still
low, so link_up rises within four cycles.

A request is taken when valid and ready are both high. It moves to the port
register, then to the 2-entry queue of its port and bank, and a fetch-and-add
or append also enters the order queue of its port. The slot arbiter of a bank
grants into the crossbar register, and the bank sees op_valid in the next
cycle. A bank grants nothing in the cycle after a grant and nothing while its
hold is high. It takes the ports in round robin. An increment at a queue head
is always eligible, and a fetch-and-add or append only when its bank heads
the order queue of its port. A port gets one grant a cycle, and bank 0 chooses
first. Ready is a register that is high in cycle t+1 only when every queue of
the port has room for the request in the port register and one more.

The bank keeps its list as in the serial order and applies each operation at
its compare in bank cycle 4. The first fire of an operation goes to the fire
queue. Further fires and insert walks go to the list manager backlog, which
takes one item a cycle while the bank pipeline is empty. An operation that
compares while the backlog is not empty sends all its fires to the backlog.
The response register is read in bank cycle 5. Hold follows the rule of the
pipeline model.

A fire word leaves the bank fire queue while the bank holds a fire-link
credit and enters the spine buffer of that bank. The fire arbiter takes the
two banks in round robin and sends a word while the port credit count is
above zero. The spine returns the link credit to the bank in the next cycle.
The command engine drains a word in any cycle. It sees link_up one cycle
late. When it sees link_up rise it owes one credit for each free place, then
one for each word it drains while it sees link_up high, and it sends one owed
credit a cycle. The spine counts credit pulses only while link_up is high,
from 0 after a core reset.

The core reset clears the port registers, queues, crossbar registers, banks
(lists included), spine buffers and link_up. Link credits return to full and
port credits to 0. A request that a handler presents stays presented, and
requests taken before the reset are lost with their responses and fires. The
command engine keeps its buffer and drains through the reset.

Sizes
~~~~~

================================  =============  ========
item                              model          design
================================  =============  ========
request ports                     2              4
banks                             2              4
fire ports                        1              2
requests in a run                 4, split 2+2
                                  or 3+1
queue of a port and bank          2              2
counters in a bank                1              512
trigger entries in a bank         2              1,024
count range (saturating)          0 to 1         40 bits
append threshold                  1              40 bits
bank fire queue                   2              16
list manager backlog              3
fire-link credits                 1              4
command engine places             2              8
core resets in a run              1
link_up delay after release       up to 4        up to 4
================================  =============  ========

The two banks share the one fire port, as banks 0 and 2 share fire0 in the
design. The requests are increments, fetch-and-adds and appends, to either
bank.

Checks
~~~~~~

==================================  ==========================================
check                               how
==================================  ==========================================
responses in port order             a response must carry the tag at the head
                                    of the port's outstanding requests
no lost or duplicated response      a response with nothing outstanding is an
                                    error, and at the end nothing is
                                    outstanding
one response a cycle                two responses to one port in a cycle are
                                    an error
hold and spacing                    op_valid after a cycle with hold high, or
                                    in two consecutive cycles, is an error
queues                              no overflow of a port queue, an order
                                    queue, a bank fire queue, a backlog, a
                                    spine buffer or the command engine
fires exactly once                  a word reaching the command engine must be
                                    fired and not yet delivered. At the end no
                                    fired word is undelivered, except those
                                    lost by a core reset
link credits                        invariant: bank credits, the spine buffer
                                    and a credit on its way back add up to the
                                    link depth
port credits                        invariant: while link_up is high at both
                                    ends, port credits, owed credits and words
                                    in the command engine add up to its depth.
                                    A pulse at full count is an error
credits after a reset               at the end the port credits equal the
                                    command engine depth and the link credits
                                    are full
deadlock                            rumur stuttering detection
==================================  ==========================================

Running
-------

``make model`` generates each verifier with rumur on 4 threads, compiles it
with ``-O2 -mcx16`` and runs it, writing to build/model/. A log is kept as
build/model/NAME.log only when the verifier reports no error, and the target
fails otherwise. The two verifiers run one after the other. ``make model-deep``
runs the pipeline model at the deep sizes. ``make model-planned`` builds the
pipeline model once with each of MERGED_PASS and NEWEST_ITEM_ONLY set to
false, and passes only when each reports its counterexample.

Results
-------

Figures are from the runs in build/model/ with 4 threads each, on the 15-core
build machine while other jobs ran.

==============================  ===========  ===========  ========  ==========
run                             states       rules fired  verifier  state size
==============================  ===========  ===========  ========  ==========
tce_pipeline                    13,020,296   21,965,130   47 s      503 bits
tce_messages                    8,477,372    17,050,146   44 s      433 bits
tce_pipeline, model-deep        20,053,960   35,124,125   81 s      539 bits
MERGED_PASS false               2,014,357    2,974,632    24 s      503 bits
NEWEST_ITEM_ONLY false          2,014,359    2,974,659    23 s      503 bits
==============================  ===========  ===========  ========  ==========

The first three report no error. The last two run on one thread, so that the
trace is a shortest one, and stop at the counterexample of the next section.
``make model`` took 113 s of wall time, including about 11 s of C compilation
for each model, and used at most 1.3 GB.

What the models leave out
-------------------------

The pipeline model leaves out the error outcomes (SEC-DED, trigger parity and
free-chain faults), the split of the counter and trigger SRAMs into macros and
their port conflicts, the window capacity (HAZARD_DEPTH), the cycles of the
insert walk, the fire link beyond a free choice to take a word, resets and the
ring. Increments and fetch-and-adds are one kind, because they differ only in
the response.

The message model leaves out the order and values of the list semantics,
which the pipeline model covers. It leaves out the response merge and port
registers, since they add the same delay for every bank, the set operation,
the fire error bit, wake and the clock gates, the length of the sweep, the
ring, and the ring reset.

Neither model covers more than one core reset in a run or counts near 2^40,
and both stop after a few operations (five or six in the pipeline model, four
requests in the message model).

Decisions
---------

These points are not fixed by the interface and were settled for the models.
The RTL must match them or the models must change.

#. An append is answered with error when the free entries less the
   reservations are zero, also when its count would make it fire at once.
   This keeps the rule that an append answered without error owns a reserved
   entry.
#. While any item is queued, every arriving operation skips its compare, not
   only those on a counter with an item.
#. The hold register is loaded from the item queue including an item queued
   in the same cycle, so at most two operations arrive after the one that
   queued the first item and three queue places suffice.
#. Hold for fire-queue space leaves room for the operations not yet compared
   and one more grant.
#. The window keeps a counter until its write-back has landed, and the
   write-back goes in the first cycle without a counter read.
#. A popped entry returns to the free list in the cycle its fire is queued.
#. The serial reference follows the bank's error answer for an append, since
   the free list depends on timing.
#. The fires caused by an operation are those it makes in the serial order,
   and an append that fires at once causes its own fire.
#. The command engine returns a credit for a drained word only while it sees
   link_up high, and a core reset lasts long enough for it to see link_up low.
#. In the slot arbiter bank 0 chooses first among the ports of a cycle.

Counterexamples
---------------

List manager order
~~~~~~~~~~~~~~~~~~

The list manager as first planned breaks the rule that the fires caused by
one operation leave in threshold order. It has two faults, and either alone
gives the same sequence. An add or set on a held counter raised the highest
count of every queued item of its counter, so an earlier item popped against
counts that were granted after a later append. And the pass of a queued
append popped every entry up to its highest count before the append itself
was fired or inserted, so entries above the append's threshold left first.

The verifier reports "fires of one operation out of threshold order" after
this sequence on one counter at count 0 with an empty list.

=====  ==============================  =====================================
cycle  op_valid                        effect
=====  ==============================  =====================================
0      append threshold 2 (action 0)   queued, hold rises in cycle 5
2      append threshold 1 (action 1)   queued behind it
4      add 2                           count 2, skips the compare
=====  ==============================  =====================================

The serial order lists action 0, lists action 1 ahead of it, and the add
fires action 1 and then action 0. The planned list manager fires action 0
first. With every item raised, the first item fires action 0 at once. With
only the newest item raised, the first item inserts action 0 and the pass of
the second pops it before firing action 1.

The fix is in both rules. A held add or set raises only the newest item of
its counter, so the highest count of an item covers the counts from its own
grant up to the grant of the next item of that counter. A queued append takes
its sorted place in its pass, as described under Design. In the RTL a held
operation must find the newest item of its counter, for example through an
item index kept in the window entry, and the pass needs one more 40-bit
compare, against the threshold of the append. The constants MERGED_PASS and
NEWEST_ITEM_ONLY select the fixed rules, and ``make model-planned`` keeps both
counterexamples alive.

Bench test. Set a counter to 50 and wait until the bank is quiet. Then drive
three operations on it in consecutive slots of its bank (op_valid two cycles
apart at the bank, or back to back from one port): append threshold 100
action A, append threshold 70 action B, fetch-and-add 60. The responses must
carry 50, 50 and 50, the count must end at 110, and the fire port of the bank
must send B and then A. The slots must be consecutive because the first
append raises hold at its compare, and only operations already granted then
arrive while the counter is held.

Rules the models depend on
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below is needed. With the change given, the verifier reports the
error shown after the sequence shown, in consecutive slots of one bank unless
said otherwise. Each row names the bench test that should guard the rule.

.. list-table::
   :header-rows: 1
   :widths: 20 25 28 27

   * - rule
     - change and error
     - sequence
     - bench test
   * - A queued append starts from the count at its grant.
     - Start it at 0. The verifier reports "stale head threshold forwarded".
     - Add 1 on a counter at 0, append threshold 2, append threshold 1. The second append must fire at once.
     - Count 50 and an empty list, then append threshold 100 (A), append threshold 10 (B) and set 0. B fires once and A stays listed.
   * - Refusal counts reservations.
     - Refuse only when the free list is empty. The invariant "entry owners" fails.
     - Append threshold 1 on counter Y, then, once it is inserted, three appends threshold 1 on counter X at count 0. The third must be refused.
     - Leave two entries free, then three appends above the count on one counter. Errors 0, 0 and 1, free_count 0, append_errors up by 1, and no fire for the third.
   * - Hold includes the item queued in the same cycle.
     - Load hold one cycle late. The verifier reports "list manager queue overflow".
     - Append threshold 1 on X at count 0, then add 1 on Y and two appends threshold 1 on Y.
     - In the bank bench, hold is high in the cycle after the compare that queues the first item, and the list manager queue never holds more than three items.
   * - The fire-queue margin leaves room for one more grant.
     - Leave out the one more grant. The verifier reports "fire queue overflow".
     - Add 1 on X, then four appends threshold 1 on X while the fire link takes nothing.
     - Stop the fire credits, then appends that fire at once in consecutive slots. Hold rises before the fire queue is full, and every fire arrives once the credits return.
   * - The window stays open until the write-back lands.
     - Close it when the write-back is queued. The verifier reports "stale count forwarded".
     - Add 1 in cycle 0 and add 1 in cycle 4 on one counter.
     - Fetch-and-adds of one counter at bank cycles 0 and 4, then 0 and 6. The responses carry 0 and 1.
   * - The command engine sees link_up low in a core reset.
     - Release the reset before the command engine samples link_up. The invariant "fire port credits match the command engine" fails.
     - Power-on, link_up, core reset asserted and released, link_up.
     - A core reset of minimum length with credits outstanding. Once idle after link_up, fire0_credit and fire1_credit read 8 with no overflow flag.
   * - Port credits start at 0 after a core reset.
     - Start them at 8. The invariant "fire port credits match the command engine" fails.
     - Power-on, link_up.
     - The same run, which also covers a reset with fires queued in the spine.

The message model found no fault in the spine rules as given (ready, the
order queues, grant spacing and hold, the fire arbiter and both credit
loops).

Respin list manager
-------------------

The list manager of the respin layout works on its items while the bank keeps
taking operations. Two further models follow it, and ``make model-respin``
builds and runs both. The released models and ``make model`` stay as they
are.

==================================  ===========================================
file                                contents
==================================  ===========================================
model/murphi/tce_pipeline_respin.m  bank pipeline with the result stage, the
                                    item queue and the list manager sequencer
model/murphi/tce_messages_respin.m  message model whose banks follow the
                                    respin list manager
model/murphi/model.mk               targets model-respin, model-respin-faults
                                    and model-respin-relaxed
==================================  ===========================================

Respin pipeline model
~~~~~~~~~~~~~~~~~~~~~

The model keeps the word layouts, the free list, the window, the write-back
queue and the serial reference of the bank pipeline model. The list manager
never reads or writes a counter word itself. Its head and pop operations take
an empty slot and pass the loop like any other operation.

=====  ======================================================================
cycle  action
=====  ======================================================================
0      op_valid, or an internal operation of the list manager
1      window lookup and counter read
2      counter SRAM data
3      the word from the window or the SRAM data, and the speculative read of
       the head entry
4      add or set, compare and the response. A port operation skips its
       compare while an item of its own counter is queued.
5      result stage: window update, queued write-back, the fire of the
       loop, the free-list push of a popped entry, and the item that the
       operation creates or raises
6 on   write-back in the first cycle without a counter read
=====  ======================================================================

A port operation creates at most one item, at its result stage.

===========================  =================================================
item                         created by
===========================  =================================================
insert                       an append that its count does not reach and that
                             owns an entry
queued reached append        an append that its count reaches while its
                             counter has an item
pop pass                     an add or set that pops and finds its successor
                             reached too
pop pass                     a skipped add or set that reaches the head while
                             the only item of its counter retires in that
                             cycle
===========================  =================================================

A skipped add or set raises the highest count of the newest item of its
counter. Each item holds a copy of the head fields from the result of the
operation that created it. When an item retires, every later item of its
counter takes the head that it leaves.

The sequencer works on item 0 and follows the states of the RTL. A pop pass
sends pop operations while its highest count reaches the head. A queued
reached append fires and then pops in the same way. An insert whose threshold
is below the head of its own copy, or that finds no head, makes a new head. It
waits while an add or set of its counter is in cycles 1 to 5, then fires at
once without an entry if its highest count reaches its threshold. Otherwise it
takes an entry, writes it and sends a head operation. It retires in that cycle
when no port operation of its counter is in cycles 1 to 5, and otherwise keeps
its counter until the head operation has passed its compare and then pops
while its highest count reaches the head. An insert behind the head walks,
takes an entry, writes it and its predecessor, and retires, after popping if
its highest count reaches the head. It does not wait for operations in flight.

Hold for cycle t+1 is high when the queue would hold three items or more after
cycle t, while the sequencer waits to send a head or pop operation, while a
new-head insert is in progress, when an append that will make a new head is in
cycle 4 or 5 while the queue is empty, and when the fire queue holds 11 words
or more. An internal operation is sent only in a cycle in which hold is high
and was high in the cycle before, and in which no operation is in cycle 1. The
fires of the sequencer wait for a cycle in which the loop sends none.

The model places each trigger entry in a SRAM macro of its own. A choice in
each cycle stands in for the entries of the design that share a macro, so the
sequencer can find its macro taken by a head read or a free-list push, and the
push can find its macro taken by a head read. The fire queue is modelled by
its count. A start choice puts 0 or 10 earlier words in it, so a run either
stays below the hold level or raises hold with its first fire.

================================  ======================  ==========
item                              model                   design
================================  ======================  ==========
counters                          2                       512
trigger entries                   3                       1,024
count range (saturating)          0 to 3                  40 bits
thresholds                        1 to 3                  40 bits
operations in a run               5                       unbounded
item queue                        6                       6
fire queue                        16, with 0 or 10 words  16
                                  at the start
write-back queue                  2
================================  ======================  ==========

The checks of the bank pipeline model apply, with two changes. The head
check is made at the compare of a port operation that does not skip, against
the serial list at that point. The ownership invariant also counts an entry
popped at the result stage, a push on its way, an entry that the sequencer has
taken and not yet linked, and the head that a head operation still in the loop
will write. Two checks are new.

==================================  ==========================================
check                               how
==================================  ==========================================
loop slots                          an internal operation in a cycle with
                                    op_valid, or any operation in the cycle
                                    after another, is an error
fire port                           a fire word from the loop and one from the
                                    list manager in the same cycle are an
                                    error
==================================  ==========================================

Respin message model
~~~~~~~~~~~~~~~~~~~~

The banks of the message model follow the same rules. The single counter of a
bank is held while any item is queued. An operation creates at most one item:
a pop pass for its fires after the first, or for all of them while the counter
is held, a queued fire for an append that its count reaches while the counter
is held, and an insert for an append that its count does not reach. The list
manager works on item 0 in any cycle. A pop or head operation waits for a slot
as in the pipeline model and passes cycles 1 to 4 of the bank, and a pop sends
one fire at its compare. A queued fire waits for a cycle without a fire of the
loop. An insert behind the head takes one cycle. A new-head insert sends its
head operation and retires at once, or once the head operation has passed its
compare when a port operation is in flight. Hold follows the rule of the
pipeline model, with the item queue of six held from three items, and the fire
queue margin of the message model. The sizes and checks are those of the
message model, with the item queue of six in place of the backlog and the
check that no internal operation enters in a cycle with op_valid.

Respin results
~~~~~~~~~~~~~~

``make model-respin`` runs the two models one after the other, each on 4
threads, writing to build/model/ as ``make model`` does. Figures are from
runs on the 15-core build machine.

==============================  ===========  ===========  ========  ==========
run                             states       rules fired  verifier  state size
==============================  ===========  ===========  ========  ==========
tce_pipeline_respin             138,868,052  253,480,874  1,041 s   819 bits
tce_messages_respin             11,369,461   22,382,827   66 s      573 bits
==============================  ===========  ===========  ========  ==========

Both report no error. The pipeline run used at most 17.3 GB, and ``make
model-respin`` took 1,153 s of wall time with the C compilation. The respin
models are not run at the deep sizes, since at five operations the respin
pipeline model already explores ten times the states of the bank pipeline
model.

Planted faults
~~~~~~~~~~~~~~

``make model-respin-faults`` builds the respin pipeline model once with each
fault below, at four operations and on one thread so that the trace is a
shortest one, and passes only when each reports its error. The constant FAULT
selects the fault. The target also builds the respin message model with
SLOT_ONE_CYCLE, which must report "internal operation beside a port
operation". With ``-j4`` it took 379 s of wall time.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - fault
     - change
     - error
   * - SKIP_NEVER
     - A port operation compares while its counter has an item.
     - stale head forwarded
   * - SKIP_MISSES_FIRES
     - A queued reached append does not hold its counter.
     - equal thresholds fired out of append order
   * - LEAVE_IN_FLIGHT
     - A new-head insert retires with its head operation while a port
       operation of its counter is in flight.
     - stale head forwarded
   * - NO_HEAD_HANDOVER
     - The later items of a counter keep their own head copy when an item
       retires.
     - invariant "entry owners" failed
   * - NO_RAISE_SHIFT
     - The raise of a skipped update does not follow the queue when an item
       retires.
     - stale head forwarded
   * - SHORT_HEAD_WAIT
     - A new-head insert keeps its counter two cycles less after its head
       operation.
     - stale head forwarded
   * - SLOT_ONE_CYCLE
     - An internal operation is sent after one cycle of hold.
     - internal operation beside a port operation
   * - FIRE_BESIDE_LOOP
     - The list manager fires in a cycle in which the loop fires.
     - two fire words in one cycle
   * - WINDOW_EARLY_CLOSE
     - The window closes before the write-back lands.
     - stale count forwarded
   * - READ_BEFORE_RESULT
     - Cycle 3 reads the window before the result stage has written it.
     - window hit before its word is known
   * - REFUSE_ON_EMPTY
     - An append is refused only when no entry is free, whatever the
       reservations.
     - serial list overflow
   * - WALK_PAST_EQUAL
     - The walk stops ahead of the entries of equal threshold.
     - lists or counts differ from the serial order
   * - BEHIND_NO_POP
     - An insert behind the head retires without popping.
     - stale head forwarded
   * - RAISE_EVERY_ITEM
     - A skipped update raises every item of its counter.
     - fires of one operation out of threshold order
   * - HEAD_FROM_ITEM
     - The entry of a new head is written without its successor.
     - invariant "entry owners" failed
   * - NO_HEAD_HOLD
     - Hold rises neither for a head operation nor for a new-head insert.
     - deadlock
   * - NO_FIRE_MARGIN
     - The fire queue raises hold only at 15 words.
     - fire queue overflow
   * - WRITE_BEHIND_READS
     - The write-back also waits for the operations in cycles 2 and 3.
     - write-back queue overflow
   * - QUEUE_MARGIN_ONE
     - An item queue of two places is held from the first item.
     - list manager queue overflow

Two rules can be relaxed without an error at five operations. ``make
model-respin-relaxed`` runs them on 4 threads, one after the other, in 2,481 s
of wall time.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - fault
     - change and reason
     - run
   * - SKIP_ANY_ITEM
     - Every port operation skips its compare while any item is queued, as in
       the released list manager. The operations of the other counter then
       become items and pop later.
     - 143,613,098 states, 1,034 s
   * - NO_FLIGHT_WAIT
     - A new-head insert decides without waiting for updates in flight. An
       update that raises it later keeps its counter at the head operation,
       and its pop then fires the new entry.
     - 184,607,139 states, 1,408 s

What the respin models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin pipeline model leaves out what the bank pipeline model leaves out,
and the poisoned word, the walk and free-list parity errors, allocation stop
and the strand state of the list manager.

The overflow check of the item queue is seen to fail only at a queue of two
places held from its first item, so these sizes do not show whether the design
needs its margin of three places. A run makes at most five fires, which the
margin of five places in the fire queue covers in any timing, and a fire queue
that moves between the two start levels within a run is not explored. The fire
queue overflow check is seen to fail only with the margin cut to one place. No
planted fault stops first at a check of the reservations themselves.
REFUSE_ON_EMPTY stops at the capacity of the serial list.

The respin message model leaves out the wait of a new-head insert for updates
in flight and the pops after a queued fire or an insert, since its bank
applies the list at the compare. With a single counter in a bank, the fires of
its list manager never meet a fire of the loop.

Points taken from the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules of the respin models are taken from the RTL as it stands.

#. The flight match covers the port operations in cycles 1 to 5, and an
   operation in cycle 0 is not seen. When a head operation is sent, cycle 0 is
   empty because hold was high in the cycle before. When a new-head insert
   decides, an update in cycle 0 raises the item later, and the item then pops
   the new head.
#. An append that its count reaches is never answered with error, also when
   no entry is free. An append that its count does not reach is refused when
   the free entries, with a popped entry still on its way, are no more than
   the reservations. Decision 1 of the released models refuses in both cases.
