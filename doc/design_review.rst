Esashi-TCE design review
========================

The plan was reviewed before design work by working concrete cases through
it: the bank pipeline and its hazards, the limits with errors and mode
changes, and the area, pin, timing, clock and power budgets. Each finding
below has a failing case, and the fix has been taken into the plan or the
interface specification. R13 to R16 are cases added after the review,
and R17 to R21 findings on the first signed-off layouts, treated the same way.
R22 to R30 are the review of the slot allocation of release 1.1, worked from
the requirements, the plan and the interface specification alone. R31 to R38
are the review of its second form, worked the same way, with the findings of
the bench and the formal check of the arbiter that came up while it was
built. R39 to R47 are the review of its third form, worked the same way, and
R48 to R58 the review of the 1 GHz grade, worked from the requirements, the
plan and the grade's limits alone, and R59 to R70 the review of the compact
derivative's plan section, worked from the requirements, the plan, the
interface specification and the derivative's limits alone. R71 to R81 are
the review of the low-power build's plan section and the corrected section
Clocking, worked from the requirements, the plan and the build's limits
alone. R82 to R95 are the review of the spare-cell base and metal-only
change's plan section, worked from the requirements, the plan and the
interface specification alone. R96 to R104 are the review of the list
manager that works beside the bank's operations and of the fire-port credit
counted at the pins, worked from the plan, the interface specification and
the model-checking notes, and checked against the RTL of that design. The
third form has no registered hold, so the fixes of R31, R32, R34, R36, R37
and R38 that name it are superseded by R39, R41 and R44. Bench runs are
named by their +test argument.
Model checks are the pipeline and messages models of the model-checking
notes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A counter at 99 with thresholds 100, 101 and 102 takes back-to-back +1
       increments two cycles apart. The first issues its pop read after its
       compare and has the entry only when the second already compares, so
       the second skips or pops the same entry again and the fire rate
       halves.
     - high
     - Each update with a valid head reads its head entry in the cycle after
       correction, and the successor is forwarded into the next compare on
       that counter (plan, section Hazard window).
     - +test=lists (one fire every two cycles in each bank),
       +test=workload, model check (pipeline)
   * - R2
     - Count 90 with entries 100, 105 and 300 takes +20 and then set 50. The
       first entry pops, the set lands while the counter is held, and the
       holder compares 50 against 105, so the second entry never fires
       although the count reached 110. A queued append of threshold 100
       followed by +20 and set 0 is lost in the same way.
     - high
     - The window entry keeps the highest count reached since the holder
       started, and the holder pops against it (plan, section Holder and
       hold, rule 3).
     - +test=lists (both sequences), model check (pipeline)
   * - R3
     - The requirement of 1,700 per microsecond is 0.04% under the ceiling of
       1,700.7. Round-robin over in-order port queues on uniform random banks
       reaches about 1.45 updates a cycle (about 1,250 per microsecond), and
       a single hold in the measured window already fails the requirement.
     - high
     - A 2-entry queue for each port and bank, with response-bearing
       operations granted in port order. The sustained workload is
       bank-striped and holds no append, set or hold.
     - +test=workload (FIGURE increments_per_us), +test=random (rate entered
       in the plan, section Throughput)
   * - R4
     - A reset asserted while the intake is empty keeps the root clock gate
       closed. The 256-cycle sweep then gets no clock edges and no port
       becomes ready. An idle bank also misses a ring access and a returned
       fire-link credit.
     - high
     - The gate is open during reset, the sweep, pending work, outstanding
       credits and waiting ring accesses, and the spine raises wake one cycle
       ahead of each grant and credit.
     - four-state reset simulation, +test=resets (random start state),
       +test=idle (first request after idle)
   * - R5
     - All 8 credits of a fire port are in use when rst_n is asserted. A
       credit count that restarts at 8 while the command engine still holds
       8 words either overflows its buffer or reaches 16 with the late
       credits.
     - high
     - The credit count starts at 0, counts the credits that the command
       engine returns, saturates at 8 with an overflow flag, and ignores
       pulses during reset.
     - +test=resets (core reset with credits outstanding and fires queued)
   * - R6
     - A flipped bit in a next pointer makes a pop install another counter's
       entry as head, which later fires under the wrong counter and is freed
       while still linked. A double-bit error met by a posted increment is
       re-encoded into a valid word, and later reads return a wrong count
       without error.
     - high
     - A double-bit error leaves the word poisoned. A pop parity error clears
       the head and keeps the entry out of the free list. Walk and free-chain
       parity errors stop the operation and report (interface specification,
       section Error outcomes).
     - +test=errors (each path through fault injection, bank registers read
       over the ring)
   * - R7
     - rst_n falls just after an edge. The registered ready stays high until
       the next edge, which accepts a fetch-and-add and clears the port
       register, so its response is lost. A ring frame sent in the first ring
       cycle after ring_rst_n rises can reach a node that is still in reset.
     - medium
     - Ready and valid outputs are gated by the reset pin. Ring frames may be
       sent from the eighth ring cycle after release, and core-state accesses
       during a core reset are answered with "core not ready".
     - +test=resets (request in the cycle rst_n falls, first access after
       each reset)
   * - R8
     - Entries E1 and E2 at threshold 100 on a counter at 98. An increment of
       2 pops E1 while E2 waits for a slot, and an append at 100 granted next
       fires at once, ahead of E2.
     - medium
     - An append to a held counter queues behind the holder, whose compare
       fires it in order (plan, section Holder and hold, rule 4).
     - +test=lists (equal thresholds)
   * - R9
     - The append queue fills while two appends are already granted. They
       cannot wait, because responses have a fixed latency, so they would be
       dropped or wrongly rejected.
     - medium
     - The reservation for operations in flight covers the append queue
       (rule 6).
     - +test=lists (append flood on one bank)
   * - R10
     - An ungated intake register faces gated response and fire registers on
       a tree of about 3,300 flops and six SRAM clocks. The gate alone adds
       42 to 61 ps at SS, beyond the 30 ps of port-register skew allowed on
       ASAP7.
     - medium
     - All port registers sit behind the root gate on one tree, and the
       spine wakes the bank one cycle ahead.
     - sign-off clocks check of tce_bank
   * - R11
     - The SRAM pins are M4 squares on one long edge, and M4 runs
       horizontally. Rotated by 90 degrees no pin can be entered along M4,
       and the 534 counter-SRAM pins facing the loop would need V4 from M5,
       which the grid and the wires over the macros also use.
     - medium
     - The SRAMs stay upright (R0 or MY) in three columns along the west
       edge, with their pin edges facing the logic or a pin channel.
     - floorplan rules script (macro orientation and pin side), global-route
       overflow of tce_bank in the run table
   * - R12
     - Appends use increment slots, so replacing fired entries halves the
       steady rate to 0.25 increments and 0.25 fires a cycle in each bank,
       and 1,024 preloaded entries last 2,048 cycles. About 2,800 hold
       buffers, the clock tree and repair add 15 to 20% after synthesis, so a
       synthesized partition of 22,000 cells places near 25,000.
     - medium
     - The plan states the steady rate of each case (section Throughput:
       0.25 when each replacing append goes behind an existing head, 1/6
       when it makes a new head on another counter, at least 1/8 when it
       makes one on the counter that fires) and limits the measured window
       to 2,000 cycles. Sizes are counted as placed, with the hold buffers
       on a separate line, and HAZARD_DEPTH is set to bring the placed
       count nearest the plan.
     - +test=workload, +test=lists +steady, cell counts at synthesis and
       placement in the run table
   * - R13
     - Count 50 and an empty list. One port sends append A (threshold 100),
       append B (threshold 10) and set 0 to one counter in consecutive slots.
       A needs an insert and holds the counter, and B queues behind it
       although its threshold was reached at its grant. When B's turn comes
       the count is 0, so B is inserted and never fires.
     - high
     - A queued append keeps the highest count reached since its grant,
       including the count at the grant, and fires if that reaches its
       threshold (rule 4).
     - +test=lists (B fires once and A does not), model check (pipeline)
   * - R14
     - A core reset alone with credits outstanding. The credit count restarts
       at 0 as R5 requires, but the command engine cannot tell that the
       engine was reset, so it does not return the credits and the fire
       ports stop for good.
     - high
     - fireN_link_up is low during core reset and rises within four cycles
       after release. On its rise the command engine returns one credit for
       each free place in its buffer, and credits while it is low are
       ignored.
     - +test=resets (link-up and credit restart after a core reset), model
       check (messages)
   * - R15
     - Appends are answered at a fixed latency, before the list manager
       allocates their entries. With one free entry left, two appends to
       different counters are both answered without error, and the second
       then finds no entry and is lost.
     - medium
     - An append is answered without error only when it owns a reserved
       entry. An answered append that a later free-chain fault strands fires
       its action with error set (rule 5).
     - +test=lists (one free entry, two appends, one answered without
       error), +test=errors (free-chain fault after an answered append)
   * - R16
     - Count 0 and an empty list take append threshold 2 (A), append
       threshold 1 (B) and +2 in consecutive slots. The +2 lands while both
       appends wait for the list manager and raises the highest count of
       both, so A fires at once before B. Had A been placed first, B's pop
       pass would pop A before B fired. The serial order fires B, then A.
     - high
     - A held operation raises only the newest pending item of its counter,
       and a queued append takes its sorted place inside its pop pass: heads
       up to both its highest count and its threshold pop first, then it
       fires if reached, then the pass goes on (model-checking notes).
     - model check (pipeline, and the two relaxed variants of make
       model-planned, which must give the counterexample), +test=lists
       (count 50, appends 100 and 70, +60 in every bank: 70 fires first)
   * - R17
     - HAZARD_DEPTH was set to 8, the bottom of its accepted range of 8 to
       24, and all levels placed 85,033 cells against the planned 103,000,
       with half the planned window.
     - high
     - HAZARD_DEPTH is the depth, inside the accepted range, whose layout
       places nearest the planned size: 20 entries, 102,856 cells over all
       levels (plan, section Size). A probe bound into each partition's
       intake reports the peak number of valid window entries (2 in the
       workload, 3 in random traffic), and the window assertion stays.
     - window depth record in runs/ (depths 18 to 20 laid out), make
       window-peak (FIGURE window_peak_entries of +test=workload and
       +test=random)
   * - R18
     - The outline was fixed for the depth-8 netlist. With 4,280 registers
       at depth 20 it would start at 58% utilization, and the floorplan
       check compared pins only against the flow's own settings, so a
       changed outline or pin place went unseen.
     - high
     - The partition is 112.752 x 143.910 um (53.1% at start) with its pin
       places and memory columns kept, and the die 249.696 x 315.900 um.
       Both outlines, every pin place and the partitions' places are frozen
       in flow/frozen/, and both floorplan checks fail on any difference.
     - make bank-check-floorplan, top-check-floorplan, and their held bad
       case with one moved pin and a changed outline
       (bank-check-floorplan-frozen-bad, top-check-floorplan-bad)
   * - R19
     - Flat timing reported the top's port paths without judging them. In
       the flat view the ports' reference register fell on a partition flop
       clocked 40 ps earlier than the top's port registers, so port hold
       read -11.7 ps at FF while the top's own sign-off passed.
     - high
     - The flat view counts port delays from the top register nearest the
       mean clock arrival over the top's own registers, as the top's run
       does, and fails on any negative slack of register, partition-pin and
       port paths, in func and shift, setup at SS and hold at SS and FF.
     - make top-flat-timing, and top-flat-timing-bad (a 700 ps period, and
       a request input budget of 650 ps that must fail on a port path)
   * - R20
     - Surviving mutants at both levels had no test that would tell them
       apart from the design, and the SRAM chip-enable gate of scan shift
       had no test at all.
     - medium
     - Directed cases for each survivor: counters read on both lookup
       phases, error counters run to saturation, queued appends raised by
       one add, and head fields checked after each single-bit correction.
       Survivors that stay are in unallocated window entries, the
       per-port arbiter pointer whose order the specification leaves free,
       and terms that only move the clock gate or a sampling instant that
       the specification leaves free; the mutant record in runs/ gives the
       test run against each. The scan shift simulation counts the
       accesses that the SRAM models see and fails on any.
     - sign-off mutants at both levels, make scan-shift (no SRAM access at
       either level), and scan-shift-sram-bad (ce_in of every partition
       SRAM tied high, which must fail)
   * - R21
     - The spine grew from 14,339 cells after synthesis to 19,981 in layout
       with no breakdown. Chain 8 was stitched by location across the
       eight spine clock gates, and its 704 shift paths between gated trees
       took 950 hold buffers.
     - medium
     - Chain 8 takes the flops of one clock gate after another, leaving 8
       shift paths between gates. The spine places 17,900 cells; the rest
       of the growth is repeaters on the 293 um column, port buffers and
       port-path hold buffers.
     - make top-spine-growth, spine growth record in runs/
   * - R22
     - The hold input of the arbiter now passes two picks and two accepts, about
       14 levels at 25 ps a level against the 8 of the partition port budget
       (420 ps), which leaves between -32 and +44 ps of the 586 ps that the
       spine has after uncertainty and OCV. The urgent class also reads the
       port register's bank field in the north band in the grant cycle.
     - high
     - The plan gives the depth and the synthesis estimate (met by 1 ps) and names
       the hold path as the first to read on the ECO layout. Not yet closed:
       the ECO layout was not built (signoff/pending), so no layout timing of
       the new arbiter exists.
     - sign-off slack and make top-flat-timing on the ECO layout, open
   * - R23
     - A directed search of the rule with free inputs kept the head of port 0's
       queue for bank 0 eligible for 16 cycles without a grant, against a
       stated bound of 16 cycles to the grant. Aging starts late while the
       bank serves urgent heads, and after aging other aged heads still win
       by round-robin while second-round grants move no pointer.
     - medium
     - The interface specification states the largest wait found (16) and that
       no bound is proved, and every bench run is held to 32 by an assertion
       in the project's own runs. A proof of a bound, or a rule that serves aged
       heads oldest first, is open.
     - make slot-wait (assertion in every bench run), model tests of the hot-bank
       traffic
   * - R24
     - Port 0 sends a fetch-and-add to counter x (bank 1) and then an increment
       to counter y (bank 0); port 1 sends a fetch-and-add to y and then one to
       x, with bank 1 kept busy. The legal grant order gives responses that no
       serial order keeping both ports' full order explains, because a posted
       increment may pass.
     - medium
     - The Ordering section now states the order that is kept: a port's
       operations on one counter, and its fetch-and-adds, sets and appends among
       themselves.
     - random run checker (shared counters, outcomes of any serial order)
   * - R25
     - The plan said that the spine grants a bank nothing from cycle t + 1 when
       hold is high in cycle t, while the arbiter masks the bank in cycle t, as
       the partition port table requires (op_valid low from t + 1).
     - medium
     - The plan now says that nothing is granted from cycle t. The rule is the
       one of release 1.0, and the arbiter was not changed.
     - lists and errors runs (hold from the list manager), fire queue and window
       assertions in every run
   * - R26
     - A core reset in mid-allocation: a granted fetch-and-add and a queued set
       are in flight, and nothing said what happens to them, to the ages or to
       the pointers.
     - medium
     - Behaviour in reset now says that the queues empty, the pointers and ages
       clear, and operations in flight get no response and leave no effect
       after the sweep.
     - resets run (each reset in mid-traffic, first access after it), four-state
       reset run
   * - R27
     - Bank 0 has heads at ports 0, 2 and 3. Bank 1 takes port 0 in the first
       round and bank 3 takes port 2 in the second; port 3 stays free but bank
       0 is idle, since there is no third round. The text promised service
       whenever another port held work.
     - low
     - The Ordering section now says that the second round serves the bank only
       through a port that the first round left unmatched and that accepts it.
     - model test test_held_bank_gets_nothing (two matches of three possible)
   * - R28
     - The wait bound did not say whether round-2 grants count as losses, at
       which count a head ages, or whether 16 counted the granting cycle.
     - low
     - The specification now counts losses in either round, ages a head from its
       seventh loss and gives the largest wait as cycles without a grant.
     - make slot-wait
   * - R29
     - The fire-port alternation stood in a paragraph about release 1.0 inside
       Ordering, so it was unclear whether it still held.
     - low
     - The release 1.0 text is gone from the specification, and the alternation
       rule is in Fire ports.
     - turns run
   * - R30
     - Release 1.1 adds cells to the spine, and HAZARD_DEPTH was chosen as the
       depth whose placed total is nearest 103,000 cells.
     - low
     - The partitions are frozen and unchanged by the ECO, so HAZARD_DEPTH stays
       20. The added count is given by the ECO's run record once its layout
       exists.
     - plan, Slot allocation
   * - R31
     - With hold masking only the final grant, a held bank takes part in every
       cycle of its hold. Its port accepts it and the match is dropped, so the
       heads behind that port wait as long as the hold lasts: 60 eligible
       cycles in the random run, 54 in gaps, 49 in resets, 42 in turns.
     - high
     - The rounds read the hold of the cycle before from a register, so a held
       bank takes part only in the first cycle of its hold. The register also
       enters the arbiter's clock-gate enable.
     - make slot-wait (largest 8 in 12 runs), model test
       test_late_hold_costs_only_the_first_held_cycle
   * - R32
     - Bank 1's hold alternates 1, 0, 1, 0. In each cycle in which it has just
       risen, bank 1 wins port 0 in the first round ahead of the aged head of
       port 0 for bank 2, the match is dropped and port 0's pointer stays, so
       that head waits 200 of 400 counted cycles without a grant.
     - high
     - Pointers move past every first-round match, a dropped one included.
     - model test test_late_hold_moves_pointers_past_a_dropped_match
   * - R33
     - With every hold low, a head whose bank's pick is taken by another bank,
       and whose port is taken in the first round, counts no loss, so it can
       wait 17 eligible cycles and more before it ages (reopens R23).
     - high
     - A head counts a loss in every eligible cycle without a grant. The formal
       check proves the loss count equal to the wait up to 7.
     - make slot-proof (invariants), model test
       test_late_hold_ages_a_head_whose_bank_serves_nobody
   * - R34
     - With holds free, no bound holds even with R32 and R33 mended: in a loop
       of two cycles, an aged head's port accepts an aged head of a bank whose
       hold then drops the match, and a third bank's dropped match moves the
       pointer back in the cycle between. The head waits 67 eligible cycles
       and more (reopens R23).
     - high
     - Not mended. The interface specification gives the loop and states no
       bound, and release 1.1 is not cut. No rule that masks a match with the
       present hold is bounded while a hold may be low for a single cycle, so
       a bound also needs the partition to keep its hold low for two cycles
       once it falls (the second attempt's run record).
     - make slot-proof (fails), make slot-proof-starve (reaches the loop)
   * - R35
     - The Ordering section held a placeholder where the bound belonged, the
       plan's paragraph on waits was gone, and the status text still quoted a
       wait of 16 found and 32 in the bench.
     - medium
     - The specification, the plan and the status text now give the loop, the
       bench's largest wait and the limit of the assertion.
     - make slot-wait
   * - R36
     - A bank needs two cycles in a row with its hold low to take an
       operation. A hold of 1, 0, 1, 0 gives it none, where release 1.0 gave
       one in each low cycle, and its heads count no wait (reopens R25).
     - medium
     - The plan's rule 6 and the specification say that nothing is granted in
       the first cycle after hold falls. In the random run a hold lasts 24
       cycles on the mean, so the cost is one cycle a hold (0.001 updates a
       cycle).
     - random run (1.685 updates a cycle), lists and errors runs
   * - R37
     - The late hold input now also feeds the arbiter's clock-gate enable,
       about 456 ps after the clock.
     - low
     - Timed by sign-off on the ECO layout with the gate's enable check.
     - sign-off slack and clocks, run E3
   * - R38
     - Reset: the specification did not name the new hold register. Urgency:
       it is read in the right cycle, and the same term could come from a
       register of the cycle before.
     - low
     - Behaviour in reset names the registered holds. Urgency is left as it is,
       since no latest path runs through it.
     - resets run, four-state reset run on the patched RTL (make eco-xcheck)
   * - R39
     - Three banks want one port and their holds are free. Whatever the rounds
       of the second form choose, the chosen bank's hold can rise in that
       cycle and the match is dropped, while every other bank in the rounds
       counts a loss for its head. The losses grow by one in every cycle, so
       no rule that masks only the final grant with the present hold bounds
       the wait.
     - high
     - The present hold is back in the rounds, which are formed as choices of
       the first request in orders from registers and queue terms. Among aged
       heads a port takes the bank that it accepted least recently.
     - make slot-proof (bound of 22 eligible cycles proved), make
       slot-proof-bad
   * - R40
     - The hold still passes both rounds: through the first accepts and the
       banks matched in them to the second offers, and through the ports taken
       in the first round to every bank's second pick. That is about 10 gate
       levels against the 8 of the port budget, and the latest risk is the
       hold through both rounds to a port's ready and order registers in the
       north band.
     - medium
     - Synthesis aims at 90% of the period, the synthesis netlist is timed
       with the partitions' views before any layout, and the budget row gives
       the deeper logic.
     - make eco-synth-timing (303.4 ps from the hold pins with ideal wires),
       sign-off slack on the ECO layout (run E4), make eco-flat-timing
   * - R41
     - The plan's hold rule 6 still said that nothing is granted in the first
       cycle after hold falls, which the third form no longer does.
     - medium
     - The sentence is removed. A bank is served in the cycle in which its
       hold falls, as in release 1.0.
     - model test test_ordered_grants_in_the_cycle_in_which_hold_falls, and
       the directed bench case hold_fall inside the allocation run (make
       slot-cases-bad shows it failing on rounds that also see the hold of
       the cycle before)
   * - R42
     - With the order of last grants for every offer at a port, the random
       run gave 1.668 updates a cycle and the goal was lowered to 1.66, though
       the bound needs the order only among aged heads.
     - medium
     - A port keeps the order for aged heads and takes the rest round-robin.
       The random run gives 1.686 and the goal is 1.68 again.
     - make model-slot, random run, make slot-proof
   * - R43
     - The wait proof assumes how the port ingress changes the queues, and
       nothing checked the ingress against those assumptions, so a change of
       the ingress could void the bound unseen.
     - low
     - The assumptions are proved as assertions on the four patched ingresses
       with the arbiter, reset free after the first cycle.
     - make slot-proof (ingress task), make slot-proof-bad (a false claim on
       the ingress fails)
   * - R44
     - Reset: the specification did not give the pointers and the ports' orders
       after a core reset. The bench's model takes them as unknown, so the
       first contended grants after a reset are not checked exactly.
     - low
     - Ordering gives the reset state: pointers at 0, each port's order banks
       0 to 3.
     - resets run, make eco-xcheck, and the directed bench case reset_grants
       inside the allocation run, which checks the exact first contended
       grants after a core reset (make slot-cases-bad shows it failing on
       each pointer and the port order reset to another value)
   * - R45
     - The port's choice "within a class" could be read as the bank's three
       classes, while the RTL ranks a port's offers by age alone.
     - low
     - Ordering says that a port ranks its offers by age alone.
     - model tests test_ordered_port_takes_the_aged_bank_it_took_least_recently
       and test_ordered_port_takes_other_heads_round_robin
   * - R46
     - Urgency comes from the queue count and the same-cycle push. Read one
       cycle late from a register, it would be the queue's room of the cycle
       before, which is the same term, so R38 is not reopened.
     - low
     - None needed.
     - make slot-proof (ingress task, assertion blocking_registered)
   * - R47
     - The plan still gave chain 8 as 3,890 flops with 48 new registers,
       while the third form adds 72.
     - low
     - The plan gives 3,914 flops.
     - chain record of the ECO layout, make eco-scan-shift
   * - R48
     - 1 GHz grade, scan: the plan balanced the chains on release 1.0's 3,842
       spine flops (segments of 195), while the grade's spine has 3,914.
       Chain 8 would hold 2,354, 11.4% above the mean of 2,112.9, over the
       grade's 10%.
     - high
     - The segment length is taken from the placed spine's count. The plan
       gives 203 flops a segment and 2,290 in each core chain, 8.4% above
       the mean.
     - the grade's scan check (chain balance) and scan shift run on the
       grade top
   * - R49
     - 1 GHz grade: the partition budget table gave op_valid and op_data
       85 ps inside, but the intake decodes the operation before its
       register, about 320 ps of the 415 ps inside at 1.000 ns.
     - medium
     - The table gives 320 ps. The 55% split stays, because the intake keeps
       31.8 ps and the hold path, which binds at the top, needs the outside
       share.
     - sign-off slack of tce_bank_1ghz, flat timing of the grade
   * - R50
     - 1 GHz grade: the hold-into-grant estimate left out the 50 ps of setup
       and counted 120 ps for 120 um of wire, which the table's 1.4 ps/um
       makes 168 ps. The need is 470 ps of 550 ps, not 370 ps.
     - medium
     - The plan gives 470 ps and names the path as the top's binding one.
     - sign-off slack of tce_top_1ghz, flat timing with all four placements
   * - R51
     - 1 GHz grade: the throughput goal of 2,000 per us equals the ceiling of
       one operation every two cycles in each bank, so one lost slot in the
       window fails it, and the plan did not say at which period the bench
       runs.
     - medium
     - The plan states the ceiling and that the bench runs at 1.000 ns
       (+period_ns=1.0), where it must lose no slot.
     - workload run of the grade's bench (2,000 per us), sign-off goals
   * - R52
     - 1 GHz grade: the limits give scan_en the catch-all 451 ps budget in
       mission mode, which the layout no longer sees once its input delay is
       taken out there.
     - medium
     - None needed. The constraints hold scan_en and test_mode low by case
       analysis in mission mode, so sign-off's mission mode has no path from
       them, and shift mode times scan_en at the shift clock. Layout keeps
       scan_en free for hold repair of the shift paths. The plan says so.
     - sign-off slack of tce_top_1ghz in both modes
   * - R53
     - 1 GHz grade: if rst_n took the 451 ps input budget, the pin reset's
       gating of ready and valid would have 63 ps to the north outputs and
       114 ps to the fire outputs across 293 um.
     - medium
     - None needed. rst_n has no input budget; its paths are bounded to one
       period from the pin. The plan says so. The trial kept 153.7 ps on
       rst_n to fire0_valid.
     - sign-off slack (path delay group), resets run
   * - R54
     - 1 GHz grade: the counter loop's slacks could not be derived from the
       plan, which gave no register clock latency, left out the write-back,
       and did not mark the SRAM paths as estimates. Moving the memories'
       clock earlier gains on reads only what it takes from the head read.
     - low
     - The plan gives the register latency (about 265 ps), the write-back
       row, the estimate mark, and keeps the memories' branch as built.
     - sign-off slack of tce_bank_1ghz
   * - R55
     - 1 GHz grade: the IR estimates rested on release 1.0's drops, which
       the section did not give.
     - low
     - The section gives them (0.25% and 0.53% in the partition, 1.14% and
       1.10% at the top).
     - sign-off ir at both grade levels
   * - R56
     - 1 GHz grade: the ring row of the top port table gave 4.8 ns left
       inside, where 8.0 - 3.2 - 0.035 is 4.765 ns, and named ring_* for
       ring_out_*.
     - low
     - Corrected.
     - none needed
   * - R57
     - 1 GHz grade: the text read as if the 850 MHz grade's constraints were
       read last and so set the period and budgets.
     - low
     - The text says that the 850 MHz file takes the grade's values where
       they are set and its own otherwise.
     - sign-off slack figures period_ns = 1 at both grade levels
   * - R58
     - 1 GHz grade: the plan barred SLVT at the top because its paths are
       short, but the hold-into-grant path is about 20 cells deep and binds.
     - low
     - SLVT is allowed at the top after routing only, in the closure stage,
       on late cells of the same footprint.
     - make grade-vt-share (SLVT over all levels)
   * - R59
     - Compact derivative: the section counted only pending writes in a
       window entry, while rule 3 of Holder and hold kept a holder's highest
       count in its window entry. Read one way, a head insert's counter loses
       its entry once its write lands and a later increment past a queued
       threshold fires nothing; read the other way, one walk, four queued
       appends and three operations in flight fill all eight entries, and
       the intake has no back-pressure.
     - high
     - The plan had the holder's place wrong. The highest count of a holder
       or queued append is kept in its list-manager item (four items), which
       every update of that counter raises, and hold stops the ports while
       any item is queued; the window entry holds only the counter word
       while writes are pending. Rule 3, the Hazard window text and the
       section now say so. The bound of three valid entries is proved on the
       RTL under the port rules, so no back-pressure is added.
     - make window-proof (at most 3 entries, every lookup finds its entry),
       window-proof-bad, compact-window-peak, +test=lists (window fill case)
   * - R60
     - Compact derivative: at depth 8 all eight identifier codes are live
       entries, so a free search that defaults to 0 would overwrite entry 0
       in a full window without a sign.
     - medium
     - The section says that allocation rests on the intake's assertion
       that every lookup finds a hit or a free entry, which the proof shows
       always holds.
     - make window-proof (the intake's assertion is in the proved model)
   * - R61
     - Compact derivative: the peak of three came from traffic without
       holders, the peak run only reported, and the proof's property,
       assumptions and failure mode were not given.
     - medium
     - The section gives the property, the assumptions with their sections,
       the abstraction and the tight bound; the peak run fails on a full
       window, and the directed case fills windows with holders and
       appends.
     - make window-proof, window-proof-bad, compact-window-peak,
       compact-window-case-bad
   * - R62
     - Compact derivative: 104 registers an entry cannot hold the fields
       that the plan listed (140 bits with the highest count), and the
       identifier narrowing was counted in the loop only.
     - medium
     - The plan lists the entry as pending count, index and counter word
       (104 bits); the intake's identifiers are combinational, so the loop's
       10 registers are the whole of it (4,280 - 12 x 104 - 10 = 3,022).
     - depth-8 synthesis (3,022 registers), sign-off size
   * - R63
     - Compact derivative: the rule "nearest 53%" picks 238 sites (52.96%),
       not 237.
     - low
     - The rule is the widest width that does not start below 53%, which is
       also three 3.456 um steps narrower, so the east copies keep their
       grid phase.
     - make compact-check-floorplan (utilization), floorplan stage
   * - R64
     - Compact derivative: the section did not say that the derivative has
       frozen outline and pin records of its own.
     - medium
     - It has, written from its placed layouts and held by its floorplan
       check.
     - make compact-check-floorplan
   * - R65
     - Compact derivative: north pins "centred on the axis" are not the
       released places moved with the axis.
     - low
     - The pin placer keeps each pin's track relative to the axis, and every
       one of the 590 pins lies exactly 10.368 um west of its released
       place; the section says so.
     - make compact-check-floorplan (frozen pin places), sign-off slack on
       the port paths
   * - R66
     - Compact derivative: 120 VDD against 96 VSS feed points cannot come
       from one 40 um array on a narrower die, and the drop estimate was not
       derived.
     - medium
     - The array stays 6 by 8 bumps; the count differs because each bump
       feeds the straps of its net under its pad, and the straps fall under
       the pads differently on the narrower die. The estimates are marked as
       such.
     - sign-off ir at both levels, make compact-check-power-sources
   * - R67
     - Compact derivative: the mean chain length was 1,609.5 where the
       chains give 1,609.7; 273-flop segments would balance better; the four
       registers on no chain were not named.
     - low
     - Mean corrected; the segment rule of the 1 GHz grade (rounded down) is
       kept and stated; the four are the reset synchronizers' flops, which
       have an asynchronous reset.
     - make compact-scan-shift (scan balance), CI scan check
   * - R68
     - Compact derivative: hold across the mirrored copies was not
       addressed, and the top's tree and its balancing to the new partition
       were not stated.
     - low
     - The section names the 850 MHz grade's tree and its balancing to the
       derivative's own views, written one corner a session.
     - make compact-flat-timing (all four placements, FF)
   * - R69
     - Compact derivative: 84,618 cells are 18% below the requirements'
       103,000 with no target of its own named, and the spine's growth of
       29% in layout was not explained.
     - low
     - The section names the derivative's own cell and area limits and says
       that 103,000 does not apply; the spine's growth is given by kind
       (repeaters, hold buffers) against release 1.0.
     - sign-off size and placement at both levels
   * - R70
     - Compact derivative: how the depth reaches the hardened partition's
       name was not stated.
     - low
     - The module keeps the name tce_bank; the derivative's views are kept
       apart by their build folders and are read only by its own top.
     - sign-off levels of tce_top_compact
   * - R71
     - Low-power build: the tracking group's load condition was given as a
       lookup or the entry's retirement, which reads as the last write
       landing only. A gate opened on that condition would lose every
       earlier decrement of the pending count, which would wrap after eight
       operations and free an entry with writes in flight.
     - high
     - The table gives a lookup into the entry or a write landing on it.
       The enable is the count's own load condition, which takes each
       landed write, since the write stage retires one write a cycle.
     - workload, random and lists runs on the build's RTL, and the gate
       checks of its bench (make lp-gate-checks)
   * - R72
     - Low-power build: the item enable's 53 ps was flow timing without
       derating, so its margin under 5% OCV, the 35 ps uncertainty and the
       earlier clock at the gate was not shown, nor that of the reset term.
     - high
     - Sign-off times each enable at the ICG's setup check, reset term
       included. The section quotes its slack from the first sign-off:
       +68.6 ps for the items, +157 ps for the fire queue, against a worst
       setup slack of +40.9 ps elsewhere. A registered enable was not
       needed.
     - sign-off slack of tce_bank_lp at SS
   * - R73
     - Low-power build: idle power is a ratio to the workload's, which falls
       by some 40%, and no idle figure was recomputed.
     - medium
     - The section gives both releases' and the build's idle and workload
       standard-cell power from the same script.
     - make lp-idle-power
   * - R74
     - Low-power build: a gate that opens too often changes no result, so
       nothing showed that a gate is closed when its group is idle, and the
       gates of window entries 3 to 19 open only in reset.
     - medium
     - The build's bench checks every gate in every cycle: its enable is
       low when its group holds no work and loads nothing, and each gated
       group holds the value that the ungated RTL would give it. Each gate
       kind counts its checked cycles, open and closed. Entries 3 to 19
       are not reached by any run, since at most three entries are ever
       valid, and stay a listed weakness.
     - make lp-gate-checks and lp-gate-checks-bad, sign-off mutants
   * - R75
     - Clocking: read literally, the root gate's conditions are all low in
       the cycle of op_valid, so the lookup of the first access after idle
       would miss its edge and the latency would grow by a cycle.
     - medium
     - The section names the enable register's inputs, op_valid,
       fire_credit and wake at the pins among them, and the cycle in which
       each opens the gate.
     - latency run (10 cycles in all 16 pairs) and idle run on the build
   * - R76
     - Low-power build: the clock slew was judged at register clock pins
       only, leaving out the new gates, the buffers behind them and the
       SRAM clock pins.
     - medium
     - The constraints set no slew limit of their own on clock paths, so
       the limit is the libraries' maximum transition, which sign-off
       judges at every pin. The section says so.
     - sign-off electrical of tce_bank_lp and tce_top_lp
   * - R77
     - Low-power build: the reset of the holder's highest count in rule 3
       was not among an item's load conditions.
     - low
     - An item's registers load only on a shift, a creation or a raise, and
       rule 3's reset is carried out by them. The bench compares each item
       with its ungated value in every cycle.
     - lists run with the gate checks
   * - R78
     - Low-power build: the width of 8 registers did not follow from the
       figures given, and the rule's "one condition" and "under half of
       the cycles" did not fit the table.
     - low
     - The rule asks for load conditions that the RTL states, a mean duty
       under half for the group's kind, and 8 registers for area and tree
       reasons, and names the smallest group gated.
     - trial record LP1
   * - R79
     - Low-power build: rules stated twice, differently: every gate was
       said to follow the root gate's rules, which also cover the sweep
       and wake; releases not named; the spine at 4.74 mW against 4.75 in
       the limits' comment.
     - low
     - The gates follow the root gate's rules for reset and test mode only;
       the released design is named; 4.74 mW is run E4's sign-off figure.
     - document
   * - R80
     - Low-power build: the partition's 26.06 mW beyond its standard cells
       was not attributed, the whole design's figure was only expected, and
       the workload target had no figure from its own script.
     - low
     - The section attributes the 26.06 mW to the SRAMs (Liberty and the
       2.5 mW booked for each), takes the top's own sign-off figure, and
       gives the script's figures and where their activity comes from.
     - sign-off power of tce_top_lp, make lp-idle-power and lp-power-table
   * - R81
     - Low-power build: the reference of the clock arrival figures, the
       SRAMs' clock arrival and the top's balance against the new partition
       were not stated.
     - low
     - Arrivals are given from the root gate's clock pin, for the released
       and the new partition and for the SRAMs, and the top is balanced
       against the build's own partition views.
     - make lp-flat-timing, sign-off slack of tce_top_lp
   * - R82
     - Metal ECO: the outcome of a clear is given relative to the access
       cycle, which no port shows. Node 1 takes a write to fire_count while
       bank 0 sends a fire every second cycle. The access cycle lies between
       the frame's last byte entering node 1 and its first byte leaving it,
       up to 40 ring_clk cycles (320 ns, about 272 clk cycles and 136
       fires), so a bench written from the specification cannot say what
       the next read must return. For the flags, a credit "taken in" is not
       tied to the cycle in which fireN_credit is high, and a credit that
       arrives at 8 in a cycle in which a word also leaves is not said to
       set the flag or not.
     - medium
     - The specification now states the outcome at the ports: an event
       found before the write frame's first byte enters ring_in is
       cleared, one after its first byte returns on ring_out is counted,
       and those in between fall on one side of a single access cycle for
       every bit; a credit pulse is taken in one cycle after it, and one at
       8 sets the flag also in a cycle that sends a word.
     - +test=ring +clears (offset sweeps, one step from lost to counted), document
   * - R83
     - Metal ECO: node 2 (u_bank1) takes a write to fire_count (0x17).
       request_seen rises in clk cycle t, and ring_rst_n falls so that the
       ring side's synchronous reset zeroes frame_header[7] and
       frame_address at a ring_clk edge inside the access cycle. The core
       half keeps request_seen high until the ring reset reaches it about
       two clk cycles later, so the decode sees the address fall from 0x17
       to 0x00 one bit at a time. With bits 0 and 1 falling first it reads
       0x16, 0x15 or 0x14 at the closing edge, and append_errors,
       free_parity or walk_parity is cleared in place of fire_count, or only
       part of fire_count's reset pins take the clear. On node 0 a write to
       fire1_credit passes through 0x10 and clears fire0's flag. The base
       had no such hazard, because it refused every write to core state.
     - high
     - The write flag and address keep their value through a ring reset
       (RTL patch, and at the gates their reset pins tied to the released
       level from a tie cell or a free inverter), so an access in flight
       decodes the register it was sent for. The specification says so in
       section Clearing writes.
     - sign-off equiv and rtl of tce_bank_metal_eco and tce_top_metal_eco,
       +test=ring +clears (ring reset in mid-frame)
   * - R84
     - Metal ECO: the section says that the new paths start at registers of
       the ring node and end in the same clock. frame_header[7] and
       frame_address[7:0] hold ring bytes loaded on ring_clk, so their
       paths into the 128 counter registers and response[32] of each
       partition, and into both flags, response[32] and the two gate
       enables of the spine, cross from ring_clk to clk. If the base bounds
       the handshake's data by a delay limit that lists its own endpoints,
       the new ones fall under the asynchronous clock groups untimed, and
       the crossing check sees unsynchronized data entering reset logic.
     - medium
     - The section names the ring bytes as held data of the handshake.
       The qualified crossing of both ECO levels lists the counters, the
       flags and the fire gates as its new endpoints, under the crossing's
       bound of one core period.
     - sign-off crossings and constrained of tce_bank_metal_eco and
       tce_top_metal_eco
   * - R85
     - Metal ECO: request_seen is taken to be the core-side synchronizer of
       the ring request, which section Clocking leaves ahead of the root
       gate, while the counters and response[32] sit behind it. At FF the
       registers behind the root gate see the clock 112 to 124 ps after the
       gate's clock pin, so a path from request_seen through the decode into a
       counter's reset gate has about 110 ps of skew against it. With the
       8 ps uncertainty it needs about 120 ps of data delay, and four gates
       at roughly the 12 ps that the plan gives a hold buffer at FF make
       about 50 ps, plus the clock to output. A gate count therefore shows
       no hold margin, and none of the base's hold buffers sit on the new
       paths. Node 0 is ungated and drives flags behind g_fire_gate[f],
       whose LVT branch moves against the RVT tree between corners. A
       cluster holds one BUFx4 to repair with.
     - high
     - request_seen and acknowledge are ungated, as the failing case takes
       them. Hold on the new paths is judged at FF by sign-off and by flat
       timing in all four placements. Hold buffers were not added to the
       mix: sign-off hold at FF after the change is +17.8 ps in the
       partition and +18.9 ps at the top, no worse than the base's, so no
       new path needs one (runs MB1 and MT1).
     - sign-off hold slack of tce_bank_metal_eco and tce_top_metal_eco,
       make metal-eco-flat-timing
   * - R86
     - Metal ECO: fire0 has been idle with 8 credits and its flag set, so
       g_fire_gate[0] is closed, and a write to fire0_credit arrives. The
       section puts the OR2 "in front of the enable" without saying whether
       that is the ICG's E pin or the input of an enable register like the
       one ahead of the partition's root gate. Ahead of a register the gate
       opens in the cycle after the access cycle, when acknowledge is high
       and the clear low, so the flag stays set while the frame answers
       status 0. An opened gate also gives every register below it an edge,
       which changes nothing only where each register keeps its own load
       condition. The plan states that for the low-power build's gates, not
       for the spine's.
     - high
     - The OR2 drives the ENA pin of g_fire_gate[f]'s ICG, which has no
       enable register. The gate's enable covers every cycle in which a
       register below it changes, so the extra edge changes nothing else;
       equivalence proves this against the RTL with the same enable.
     - +test=ring +clears (clears with the port idle and busy), sign-off equiv and
       gating slack of tce_top_metal_eco
   * - R87
     - Metal ECO: 7 OR2 and 7 NOR2 take over 152 reset pins of 128
       registers from the reset buffer tree, about 11 pins a gate and at
       least 32 on fire_count's pair. Half of those on a NOR2x1, spread over
       a 32-bit counter, is a fan-out net that the section's single-wire
       rule does not cover, and its rising slew at SS is not estimated. Each
       NOR2 needs the active-high reset as a net near its group, which
       synthesis may not have built. The section gives no fallback when the
       ECO stage's check fails, for example on a reset term that
       fire0_credit's count and its flag share.
     - medium
     - A combining gate that drives more than 12 pins does so through the
       cluster's BUFx4 (six in the partition), and each takes the reset net
       nearest its group. The plan tool fails on a reset gate shared outside
       its group rather than fall back.
     - sign-off electrical of tce_bank_metal_eco and tce_top_metal_eco, make
       metal-eco-plan-bad
   * - R88
     - Metal ECO: with the section's own formula, 0.54 L + 0.0035 L^2 is
       46.4 + 25.9 = 72.3 ps at 86 um (6.1% of the period), and 60 ps is
       reached at about 75 um, so half of it is about 37 um, not 43. One
       drive of 3.2 kOhm is taken for kinds from INVx2 and BUFx4 to NOR2x1,
       XOR2x1 and AOI21x1, whose stacked pull-ups are weaker, and the load
       pins are left out. At the top the ECO stage reports 53 um, over the
       43 um bound and over twice the pitch (22.2 um in the text, 22 um in
       the table), and the section draws no conclusion from it. The spine's
       change sits in ring node 0 and the fire arbiter in the south band,
       which gets no cluster, and its 7 AND2 at two a cluster come from the
       four southmost clusters of the column.
     - medium
     - Figures corrected: 60 ps reaches about 75 um, so no point may lie
       more than about 37 um from a cluster, with the drive of the weakest
       kind in use. The 53 um at the top is the distance from the centre
       of a gate's neighbours, not a wire; the pitch is given once. Clusters
       stay out of the south band, which is a pin band.
     - sign-off setup slack and maximum transition of tce_top_metal_eco,
       ECO stage report
   * - R89
     - Metal ECO: the partition keeps clusters out of the 3 um memory halos
       but not out of the pin channels of about 8 um in front of the next
       memory column, which hold that column's hold buffers and the wires to
       the 1,090 SRAM pins. A grid point on the 2 um left between two halos
       gets a 17-cell cluster that legalization pushes into the channel. The
       pin band's width and the size of the fill window are not given, so
       the 23 and 13 clusters cannot be recomputed, and "every point within
       one pitch" fails beside each excluded area. If the band is the 20 um
       east strip, a cell at the east edge lies about 20 + 9 = 29 um from a
       cluster against the 18 um pitch.
     - low
     - The 3 um memory halo takes in the pin channels between the columns;
       the section gives the pin band (3.25 um) and the fill window (one
       pitch square) and the grid points kept (23 of 56, 13 of 14).
     - make spare-check-floorplan, document
   * - R90
     - Metal ECO: the spare flop is a DFFHQNx1 with its clock tied low. A
       later fix that uses it adds a register that no chain reaches, unknown
       in every capture, and its clock pin must join a leaf of the tree by
       metal, which changes that leaf's load and skew. No step is planned
       for either. In capture (test_mode high, scan_en low, both clocks at
       10 ns) the new paths run from chain 9's frame registers on ring_clk
       into core flops of chains 0 to 8, and the section does not say
       whether the shift mode times the two clocks as related, which would
       put new endpoints under hold across two unbalanced trees at FF. Shift
       itself is unaffected, since the clears reach only D pins and
       g_fire_gate's E pin, which the scan mux and the ICG's SE override,
       but the section does not say so.
     - low
     - The section states how a fix would clock the spare flop and that
       it adds an unscanned register, and that shift is unchanged since the
       clears reach only D pins, reset terms and the ICG's enable.
     - make metal-eco-scan-shift, sign-off hold slack in shift mode
   * - R91
     - Metal ECO: the section names no reference for the ECO netlists and
       no proof for the base. The change has no RTL in eco/, so equivalence
       can only compare tce_bank_metal_eco with release 1.1's RTL, in which
       every write to 0x11 to 0x17 answers status 2 and clears nothing, and
       the proof fails or is not run. The base differs from release 1.1's
       netlists by 1,680 spares and 105 ties, and at the top by chains that
       carry spine segments behind the partition chains, so scan_out
       differs whenever scan_en is high. The ECO stage's check that "the
       reset forces every register of the group to zero" also passes where
       only the whole reset forces zero, not the group's own pins with the
       rest of the design running.
     - high
     - The change is an RTL patch (eco/metal_eco/rtl.patch) applied by make
       to a copy; sign-off's equiv and rtl prove each ECO level equal to the
       patched design's synthesis and RTL, and each base level equal to
       release 1.1's synthesis with scan held low. The plan tool checks the
       reset's forcing on the group's own pins with all other inputs free.
     - sign-off equiv and rtl of tce_bank_spare, tce_top_spare,
       tce_bank_metal_eco and tce_top_metal_eco, make spare-lec and
       metal-eco-lec
   * - R92
     - Metal ECO: no bench run covers the change. Where the ring run writes
       the read-only registers and expects status 2, it fails on the ECO
       build at 0x11 of node 1. Nothing checks an event in the access cycle
       and the next, a clear during the sweep and just after it, a core
       reset in each phase of the handshake, a ring reset in mid-frame, a
       credit at 8 with a clear, or the clear of a counter held at 65,535.
     - medium
     - The clears (test_clears, run after the ring run as +test=ring
       +seed=6 +clears, since the sign-off bench takes twelve runs) cover
       those cases but a saturated counter's clear, and the ring run expects
       status 0 for writes to the new wc registers (bank 0x11 to 0x17, node
       0's 0x10 and 0x11) in the ECO build only. The resets and saturate
       runs are unchanged.
     - +test=ring +clears, +test=ring
   * - R93
     - Metal ECO: the section does not state which layers may change. It
       holds "the layers that it leaves unchanged", taken from the record of
       the change, so the frozen check cannot fail on a layer that should
       not have moved. "Front end and M1 are held" leaves V1 unstated,
       although every spare output joined and every input freed is an M1
       pin, and it holds only while the base routes no signal on M1. At the
       top the partition copies are the changed partition, which the top's
       frozen table does not name.
     - medium
     - The section states before the change which layers it may add to
       (V1 to V3, M2 to M4) and that nets routed anew lose wire above. The
       partition's frozen table holds M6 and V5; at the top no layer is
       held, since the clock gate enables ran up to M7. The top's [[macro]]
       names the ECO partition's views and report.
     - sign-off frozen of tce_bank_metal_eco and tce_top_metal_eco, make
       metal-eco-report-bad
   * - R94
     - Metal ECO: the section counts 1,680 spares but not the 105 TIELO
       cells (23 in each partition and 13 in the spine), which the
       placement check counts. The levels then place 4 x 21,574 + 19,455 =
       105,751 cells against the requirements' about 103,000 and release
       1.0's 102,856, and the section does not say whether the size target
       applies to the base. Their leakage is left to sign-off with no
       estimate, and the idle ratio and IR drop, which the base must meet
       again, are not said to be measured on it.
     - low
     - The section counts 1,785 spare and tie cells and 105,751 cells of
       all levels against release 1.1's 104,628; sign-off power gives the
       leakage, and the idle ratio and IR drop are measured on both builds.
     - make spare-cell-count, sign-off power and IR drop of tce_bank_spare
       and tce_top_spare, make spare-idle-power and metal-eco-idle-power
   * - R95
     - Metal ECO: the partition's gate list adds up to 40 (9 + 14 + 14 + 3),
       not the 41 stated. The access cycle is defined as the cycle in which
       request_seen is high, acknowledge low and ready high. If the root
       gate is closed when request_seen rises in cycle t, that holds in t
       and t + 1, and the clear acts only at the end of t + 1, with
       acknowledge. The ready register is not named as the one whose state
       gives status 1, so a clear one cycle apart from the status decision
       in the first access after the sweep is not excluded.
     - low
     - The partition's list adds up to 41 with base_high among the NOR2;
       with the six buffers it is 47 gates and a tie-high inverter. The
       access cycle is the cycle whose closing edge loads acknowledge, and
       the served term is built from the same three registers.
     - document, +test=ring +clears (first access after the sweep)
   * - R96
     - List manager: section Holder and hold says that its rules are
       model-checked as the model-checking notes describe, but the notes still
       model the earlier list manager. The pipeline model starts it only when
       cycles 1 to 4 are empty, lets every operation skip its compare while any
       item is queued (Decision 2), raises hold while any item is queued
       (Decision 3) and has three queue places. The message model sends every
       fire to the backlog while the backlog is not empty. Rules 2, 3 and 6 and
       the paragraph after rule 7 are therefore checked by no model, and
       neither is the margin of the fire queue, which the fires of the list
       manager now enter beside the fires of other counters. With the command
       engine stalled, directed runs fill all 16 places. The rules table still
       asks the bench for at most three queued items where the design allows
       six, and Decision 1 refuses a reached append that the interface
       specification and the RTL fire.
     - high
     - Two further models follow the mended list manager (model-checking
       notes, section Respin list manager): 138,868,052 and 11,369,461
       states with no error at the model's sizes, and 20 planted faults each
       caught. Error paths are left out, and the item-queue and fire-queue
       margins are not reached at these sizes.
     - make model-respin, make model-respin-faults
   * - R97
     - List manager: the interface specification says that no fire waits for a
       later operation (section Ordering). The list manager's walk reads,
       allocation reads and entry writes take a trigger macro only in a cycle
       that the loop's head read and free-chain write leave free, and the bank
       now goes on taking operations meanwhile. Counter X holds entry E at
       threshold 100, and the free head and the heads of 100 other counters,
       each with one entry at threshold 1, lie in trigger macro 0. Port 0 sends
       append 200 and +150 to X and then +1 to each of the 100 counters, back
       to back. Their head reads and chain writes take macro 0 in every cycle,
       so the new entry is not written and X stays held. In simulation E fires
       223 cycles after the +150, behind all 100 fires of the later increments.
       Only the number of entries that such a stream can use, 256 in each
       macro, bounds the wait.
     - high
     - The list manager raises hold after two cycles without its trigger
       macro, so the operations in flight drain and it takes the macro. In the
       same stream E now leaves with 6 later fires ahead of it, against all
       100 before.
     - +test=lists +stream (E ahead of half the later fires), make
       respin-bench-cases-bad (fails without the wait)
   * - R98
     - List manager: rule 3 gives the highest count to the newest item of a
       counter, but has the holder pop while "that highest count" reaches the
       head threshold and then reset it. Count 0 with entry E at 10, then
       append 20, append 5 (A), +30 and set 0 in consecutive slots. Read as
       written, the holder, which is the insert of 20, pops E and 20 against
       A's count of 30 before A fires, and the reset leaves A at 0, so A never
       fires. The serial order fires A, E and 20, and so does the RTL, with the
       count at 0. The text brings back the list manager order counterexample
       of the model-checking notes.
     - medium
     - Rule 3 now says that only the newest item of a counter is raised, that
       each item keeps the highest count from its own operation up to the next
       item of its counter, and that each item fires and pops against its own
       highest count. The reset is gone.
     - +test=lists, with this sequence added (A, E and 20 in that order), model
       check (pipeline, NEWEST_ITEM_ONLY false)
   * - R99
     - Fire credit: section Fire ports drops a credit taken in "while the count
       is 8", also in a cycle in which fireN_valid is high, and has fireN_valid
       high only while the count is above zero. fire0_credit[3:0] reads the
       credits held after each send, which is at most 7 in a cycle with
       fire0_valid high and 0 while the eighth word of a burst is at the pins.
       The RTL drops a credit when the credits held and the word at the pins
       make 8. With 8 credits held and the command engine keeping every word,
       one fire is sent and one extra pulse comes in the cycle before
       fire0_valid rises. It is taken in while fire0_valid is high and the
       register shows 7, and fire0_credit then reads 0x17, where the text gives
       0x08 with the flag clear. The same pulse one cycle later is counted, and
       the register reads 0x08.
     - high
     - Section Fire ports defines the port's count as the credits held and, in
       a cycle with fireN_valid high, that word's credit, and the register
       tables give bits [3:0] as the credits held, which leave out a word at
       the pins.
     - +test=turns +credits (0x17 for a pulse one cycle before the word, 0x08
       from the word's cycle on)
   * - R100
     - Throughput: the rate of 0.25 increments and 0.25 fires a cycle with each
       replacing append behind an existing head holds when that head is on
       another counter, not on the counter that fires. Port 0 sends +4 to X,
       whose entries lie 4 apart, and then an append to X just behind its new
       head, in turn. The insert holds X, so the next increment skips its
       compare and its pop becomes an item that needs a slot of its own. Bank 0
       then reaches 0.083 a cycle of each, against 0.25 with the appends behind
       the head of another counter, both measured over 1,000 cycles.
     - medium
     - Section Throughput gives 0.25 for appends behind the head of a counter
       that no update reaches while the insert runs, and 1/12 for appends
       behind the head of the counter that fires.
     - +test=lists +steady (0.250), document
   * - R101
     - Throughput: the rate of 1/6 a cycle for a new head on another counter
       needs that counter to have no other operation in flight and the free
       head to be known. With every new head on one other counter Z, sent in
       turn with +4 to X, each head operation finds the next append to Z in
       flight, so Z stays held five more cycles and that append queues behind
       it. Bank 0 reaches 0.111 a cycle. With a new counter each time but no
       entry freed since the last allocation, the allocation reads the free
       chain while hold stays high, although rule 6 says that allocation takes
       no slot, and the appends reach 0.143 a cycle. A new head on the counter
       that fires reaches 0.135, within its bound of 1/8.
     - medium
     - Section Throughput states both conditions of 1/6 and gives 1/9 and 1/7
       where they fail, and rule 6 says that a head insert asks for hold from
       its compare until its head operation, through the wait for updates and
       an allocation read.
     - +test=lists +steady (0.167 and 0.135), document
   * - R102
     - Error outcomes: on a full bank the interface specification leaves free
       whether an append gets an entry that an earlier fire returns, until that
       fire is in the fire queue, but the bench's reference model applies
       appends in accept order and expects the entry. Bank 0 holds 1,024
       entries, counter X is at 736 with entries at 740 and 744, and port 0
       sends +4, append 742, +4 and append 746 in consecutive slots. The append
       of 742 takes the entry that the first +4 frees and makes a new head, so
       the second +4 is held, and the list manager pops 742 and 744 after the
       append of 746 has compared. The RTL answers that append with error, as
       the text allows, and the bench reports the error response and a
       free_count of 2 against the 1 that it expects.
     - medium
     - Open. The bench's reference model still applies appends in accept order
       and expects the entry, and no run of the sign-off bench makes this
       case.
     - +test=allocation, with this case added
   * - R103
     - List manager: three timings of rule 6 and the paragraph after rule 7
       differ from the RTL. Rule 6 has the list manager lower hold in the cycle
       in which it sends its operation, a cycle in which hold must be high,
       while the hold pin falls in the next cycle and stays high with three
       items queued or 11 words in the fire queue. A new head that finds an
       operation on its counter in flight releases the counter five cycles
       after its head operation, not four. It waits for updates in cycles 1 to
       5, not 0 to 5, so a queued new head that becomes oldest while an update
       of its counter is at the bank's pins takes an entry and is popped, where
       the text fires it without one. The ports see the same outcomes, but the
       stated timing cannot be checked against the RTL.
     - low
     - Rule 6 now says that hold falls in the cycle after the operation unless
       something else keeps it high, and the paragraph gives cycles 1 to 5
       after op_valid and a release five cycles after the head operation.
     - document, hold trace of bank 0 in +test=lists
   * - R104
     - List manager: the plan keeps two sentences of the earlier list manager.
       Section Hazard window holds a counter in the window until "no pop or
       insert holds it", where a later paragraph keeps pops and inserts in the
       item queue. Section Compact derivative, which rule 6 cites for the bound
       of three window entries, gives as one reason that the list manager holds
       the ports while any item is queued, which it no longer does, and make
       window-proof was run on the derivative's earlier RTL. The bound itself
       still rests on port and internal operations reaching the intake at most
       every other cycle.
     - low
     - Section Hazard window drops the pop and insert, section Compact
       derivative rests the bound on the spacing of operations alone, and make
       respin-compact-window-proof proves the bound on the mended RTL by
       k-induction, with a counterexample at a limit of 2.
     - make respin-compact-window-proof, make respin-compact-window-proof-bad
