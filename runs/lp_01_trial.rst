Low-power trial: power by unit and register group
=================================================

Each partition clocks every core register through its root gate
u_root_gate (tce_clock_gate around ICGx1_ASAP7_75t_R), whose enable stays
high while any unit holds work. The bench's workload keeps that gate open in
every cycle of its 1,920-cycle window, so all 4,280 registers of a partition
take every clock edge whether they load or not. Run LP1 measured, before any
change for the low-power build, where the workload's standard-cell power goes
in the released netlists with their parasitics, and how often each register
group loads. It ran on commit 14bb758.

Release 1.1 is the reference of the 25% target: 39.08 mW of standard-cell
power in the workload, so the low-power build must reach 29.31 mW or less in
the same run (9.77 mW less). The partitions are the same netlist in both
releases and give the same figures within 0.003 mW. The releases differ in
the spine alone (8.24 mW against 7.84 mW).

Method
------

``make idle-power`` and ``make eco-idle-power`` wrote the workload SAIF of
each release over the window, at TT with OpenSTA. ``make power-groups``
reads the same SAIF and writes the power of every leaf instance. The tool
gives power by instance, not by pin. The clock-pin share of each register
is therefore estimated by a second evaluation in which every register pin
but the clock is held at its workload level, and what remains of the
register's internal power is taken as its clock pin's. The clock tree is
traced from clk and ring_clk through buffers and clock gates (240 cells a
partition, named clkbuf_* and memory_clock_buffer* by the tree builder, and
no clkload cells). Its power is shared out over the register groups by the
number of clock pins below each tree cell. A logic cell belongs to the unit
or group whose registers alone its outputs reach, and the rest is other
logic. The instance sums repeat the design totals of idle power, and in
release 1.0 the clock tree's 10.948 mW are 8.293 mW in the partitions and
2.655 mW in the spine.

``make enable-duty`` runs the workload on the RTL twice, first for the
window and then with a probe bound into every partition and into the spine.
The probe counts, in each clk cycle of the window, whether each copy of a
group loads (its RTL load condition is true) and whether its value changed
at that edge. Duty is given as the mean over a group's copies in all four
partitions and as its largest copy.

Findings
--------

Registers take 18.15 mW of the partitions' 30.84 mW, and 17.79 mW of that is
clock-pin power, because most registers hold their value in almost every
cycle. The hazard window's entry state (1,840 registers a partition) alone
takes 25.7% of the partitions' power and loads in 2.5% of the cycles. The
list manager's items do not load at all in this workload, which issues no
appends, and the fire queue's entries load in 3.1%. The counter-loop stages,
the intake register and the port registers load every second cycle, as
each partition receives an increment every second cycle, so a gate on them
could take at most half of their clock power.

Four partition groups are worth a gate: the window entry state, the list
manager items, the fire queue entries and the window entry index. On paper
they save 16.66 mW, 42.6% of release 1.1, and the entry state alone 11.01 mW
(28.2%). The estimate is an upper bound. It does not subtract the new gates
(the root gate draws 1.5 uW, so 60 gates a partition would cost about
0.4 mW), the tree left between the root gate and the new gates, or their
enable logic. It assumes that the tree below each new gate stops with it.
The feedback muxes that now hold a disabled register would go, which is not
counted either.

In the spine, every register but 154 sits below one of its eight gates:
the request ports below g_port_gate[0..3].u_gate, the slot arbiter and
crossbar below u_arbiter_gate, the responses and the core status register
below u_response_gate, and the fire ports below g_fire_gate[0..1].u_gate.
The ring node, the ring return register and the reset synchronizers have
no gate, 0.07 mW in all. In the workload the port, arbiter and fire gates
are open in every cycle and the response gate in none, since increments
return no response. Below the port gates, the port queues (2,240 registers)
load in 6.2% of the cycles and could save 3.73 mW with gates of their own.

Standard-cell power
-------------------

From the idle-power reports, TT, mW:

===================  ==========  ==========  ==========  ==========
group                1.0 idle    1.0 work.   1.1 idle    1.1 work.
===================  ==========  ==========  ==========  ==========
clock tree           0.4320      10.9477     0.4327      11.0203
registers            0.3204      21.9369     0.3175      22.0155
logic                0.0601      5.7986      0.0654      6.0431
standard cells       0.8121      38.6835     0.8151      39.0787
macros, apart        3.0936      58.2237     3.0936      58.2237
===================  ==========  ==========  ==========  ==========

Both runs passed (idle 2.1% of the workload, limit 15%) and annotated 100%
of the pins. The idle run spans 6,000 clk cycles and the workload run 1,920.

Power by unit
-------------

Partitions in release 1.1, workload, mW. A unit holds its registers and
the logic whose outputs reach its registers alone:

=============================  =========  =======  =======  =======  =======  ========  =======
unit                           registers  u_bank0  u_bank1  u_bank2  u_bank3  all four  share %
=============================  =========  =======  =======  =======  =======  ========  =======
u_intake                       2,154      2.433    2.433    2.433    2.433    9.733     31.6
u_counter_loop                 832        1.372    1.372    1.372    1.372    5.487     17.8
u_list_manager                 620        0.707    0.707    0.707    0.707    2.829     9.2
u_fire_queue                   388        0.545    0.545    0.549    0.549    2.189     7.1
u_ring_node                    141        0.058    0.058    0.058    0.058    0.234     0.8
u_registers                    128        0.142    0.142    0.142    0.142    0.568     1.8
root registers and resets      17         0.019    0.019    0.019    0.019    0.076     0.2
clock tree                                2.072    2.072    2.072    2.072    8.287     26.9
root clock gate (u_root_gate)             0.001    0.001    0.001    0.001    0.006     0.0
other logic                               0.359    0.358    0.360    0.359    1.436     4.7
standard cells                 4,280      7.709    7.709    7.713    7.713    30.844    100.0
SRAM macros, apart                        14.556   14.556   14.556   14.556   58.224
=============================  =========  =======  =======  =======  =======  ========  =======

Spine, mW:

==============================  =============  ======  =============  ======
unit                            registers 1.0  mW 1.0  registers 1.1  mW 1.1
==============================  =============  ======  =============  ======
g_port[0..3].u_ingress          2,648          3.442   2,648          3.471
u_arbiter                       312            0.752   384            0.894
u_response                      392            0.046   392            0.048
g_fire[0..1].u_fire             450            0.645   450            0.646
u_ring_node                     141            0.063   141            0.060
u_registers and root registers  14             0.005   14             0.005
clock gates                                    0.016                  0.016
clock tree                                     2.639                  2.711
other logic                                    0.235                  0.385
standard cells                  3,957          7.843   4,029          8.236
==============================  =============  ======  =============  ======

The slot-allocation ECO adds 72 registers to the arbiter (losses and
port_order).

Register groups of the partition
--------------------------------

All four partitions, release 1.1, workload. Registers and copies are those
of one partition. Power is that of the registers (internal, switching and
leakage), and of it the clock pin's estimated share. Tree is the clock tree
shared out over the group. Duty is mean / largest copy, in % of the
window's cycles. Saving is (1 - mean load duty) x (clock pin + tree):

===============  =========  ======  ======  ======  =====  =======  ==========  ===========  ======
group            registers  copies  mW      clock   tree   share %  load %      change %     saving
===============  =========  ======  ======  ======  =====  =======  ==========  ===========  ======
entry_state      1,840      20      7.914   7.887   3.408  25.7     2.5 / 25.0  2.5 / 25.0   11.012
entry_index      180        20      0.768   0.767   0.332  2.5      0.6 / 6.2   0.6 / 6.2    1.092
entry_pending    60         20      0.265   0.256   0.116  0.9      100 / 100   5.0 / 50.0   0.353
intake_op        73         1       0.316   0.308   0.136  1.0      50 / 50     50 / 50      0.222
list_items       412        4       1.769   1.768   0.777  5.7      0.0 / 0.0   0.0 / 0.0    2.545
fire_storage     352        16      1.446   1.431   0.644  4.7      3.1 / 3.1   3.1 / 3.1    2.010
read_stage       79         1       0.342   0.332   0.148  1.1      50 / 50     50 / 50      0.240
correct_stage    80         1       0.348   0.336   0.150  1.1      50 / 50     50 / 50      0.243
update_stage     170        1       0.749   0.717   0.324  2.4      50 / 50     50 / 50      0.521
result_stage     205        1       0.909   0.858   0.392  2.9      50 / 50     50 / 50      0.625
write_stage      15         1       0.063   0.061   0.028  0.2      50 / 50     12.5 / 12.5  0.044
sram_read_data   99         1       0.423   0.422   0.190  1.4      50 / 50     12.5 / 12.5  0.306
sram_write_data  128        1       0.580   0.540   0.239  1.9      50 / 50     50 / 50      0.390
response_port    50         1       0.221   0.211   0.093  0.7      50 / 50     50 / 50      0.152
fire_port        22         1       0.102   0.087   0.041  0.3      50 / 50     50 / 50      0.064
valid_bits       8          8       0.089   0.032   0.015  0.3      100 / 100   87.5 / 100   0
ring_node        141        2       0.232   0.232   0.197  0.8      0.0 / 0.0   0.0 / 0.0    0.429
bank_registers   128        7       0.554   0.545   0.238  1.8      7.1 / 50.0  7.1 / 50.0   0.727
rest             238        3       1.055   0.997   0.467  3.4      100 / 100   66.7 / 100   0
all registers    4,280              18.145  17.785  7.934  58.8
===============  =========  ======  ======  ======  =====  =======  ==========  ===========  ======

The groups, by register name in the netlist:

===============  ===================================================================
group            registers
===============  ===================================================================
entry_state      u_intake.entry_state, one copy an entry
entry_index      u_intake.entry_index
entry_pending    u_intake.entry_pending
intake_op        u_intake.intake_op
list_items       u_list_manager.items, one copy an item
fire_storage     u_fire_queue.storage, one copy an entry
read_stage       u_counter_loop.read_op, read_hit, read_id
correct_stage    u_counter_loop.correct_op, correct_hit, correct_id, correct_bypass
update_stage     u_counter_loop.update_op, update_id, update_state
result_stage     u_counter_loop.result_*
write_stage      u_counter_loop.write_write, write_macro, write_address, write_id
sram_read_data   u_counter_loop.correct_data, correct_syndrome (counter SRAM read word)
sram_write_data  u_counter_loop.write_word (counter SRAM write word)
response_port    u_counter_loop.rsp_port, rsp_data
fire_port        u_fire_queue.fire_data
valid_bits       intake_valid and the valid of each stage, rsp_valid, fire_valid
ring_node        u_ring_node, frame side on ring_clk and request side on clk
bank_registers   u_registers, one copy an event counter
rest             list manager and fire queue control, sweep, hold, resets
===============  ===================================================================

The entry pending counts and the valid bits have no load enable. The pending
count of an entry steps (an operation arrives or retires) in 5.0% of the
cycles on the mean and 50% at most, and its saving is counted at that duty.
Every group that loads changes at the same rate, except the SRAM read word
and the write stage, which load every second cycle and change in 12.5%.
Every group but part of the ring node and the rest sits below u_root_gate,
which was open in 100% of the window's cycles in every partition.

The ring node is no candidate. Its frame side runs on ring_clk, and the run
record "Idle power and the spine's clock gates" gives why a gate inside the
node was dropped. The list items load only in
workloads with appends, whose duty this run did not measure.

Register groups of the spine
----------------------------

Release 1.1, workload. Gate duty is the mean enable duty of the gate above
the group:

================  =========  =====  =====  =====  ===============  ===========  ==========
group             registers  mW     clock  tree   gate             gate duty %  load %
================  =========  =====  =====  =====  ===============  ===========  ==========
port_queues       2,240      2.412  2.403  1.573  g_port_gate[n]   100          6.2 / 50.0
port_registers    292        0.327  0.308  0.206  g_port_gate[n]   100          50 / 50
port_control      116        0.141  0.131  0.086  g_port_gate[n]   100
arbiter_data      288        0.312  0.303  0.274  u_arbiter_gate   100
arbiter_control   96         0.116  0.104  0.096  u_arbiter_gate   100
response_data     384        0.000  0.000  0.004  u_response_gate  0
response_control  8          0.000  0.000  0.000  u_response_gate  0
core_status       1          0.000  0.000  0.000  u_response_gate  0
fire_buffers      352        0.365  0.351  0.284  g_fire_gate[n]   100
fire_ports        50         0.058  0.050  0.041  g_fire_gate[n]   100
fire_control      48         0.075  0.049  0.038  g_fire_gate[n]   100
ring_node         141        0.060  0.060  0.063  clk, ring_clk
ring_return       9          0.002  0.002  0.001  ring_clk
resets            4          0.003  0.003  0.009  clk, ring_clk
================  =========  =====  =====  =====  ===============  ===========  ==========

The port queues are queue_data and second_entry of each port's four bank
queues (32 copies), and the port registers port_data and port_valid.

Gate candidates
---------------

By saving, release 1.1, against 39.08 mW of standard cells:

===============  =========  ======  ======  ==========  ==========
group            registers  duty %  mW      cumulative  % of total
===============  =========  ======  ======  ==========  ==========
entry_state      1,840      2.5     11.012  11.012      28.2
list_items       412        0.0     2.545   13.558      34.7
fire_storage     352        3.1     2.010   15.567      39.8
entry_index      180        0.6     1.092   16.659      42.6
bank_registers   128        7.1     0.727   17.386      44.5
result_stage     205        50.0    0.625   18.011      46.1
update_stage     170        50.0    0.521   18.532      47.4
===============  =========  ======  ======  ==========  ==========

The remaining groups save less than 0.4 mW each. The spine's port queues
would add 3.73 mW.

Checks and commands
-------------------

Every check of tests/power was seen to fail once on a bad input
(``make power-groups-bad``)::

    power groups missing netlist: ... POWER GROUPS FAIL: build/trial/bad/tce_bank.v is missing or empty
    power groups idle SAIF: ... POWER GROUPS FAIL: build/trial/power_10/idle.saif spans 7055.706 ns, the workload window 2257.920 ns
    power groups scope: ... POWER GROUPS FAIL: fewer than 95% of pins carry simulated activity
    power groups duty line: ... POWER GROUPS FAIL: build/trial/bad/duty.tsv:3: cannot parse the line: entry_state n/a ...
    enable duty probe line: ... ENABLE DUTY FAIL: build/trial/bad/duty/probe.log:16: cannot parse the line: DUTY entry_state ... load nan ...

The wrong scope annotated 70.7% of the pins. Commands of run LP1, in
/work/main at commit 14bb758, in this order::

    make eco-idle-power POWER_DIR=build/trial/power_11
    make idle-power POWER_DIR=build/trial/power_10
    make enable-duty ENABLE_DUTY_DIR=build/trial/duty_10
    make enable-duty-eco ENABLE_DUTY_DIR=build/trial/duty_11
    make power-groups POWER_DIR=build/trial/power_10 ENABLE_DUTY_DIR=build/trial/duty_10
    make power-groups-eco POWER_DIR=build/trial/power_11 ENABLE_DUTY_DIR=build/trial/duty_11
    make power-groups-bad POWER_DIR=build/trial/power_10 ENABLE_DUTY_DIR=build/trial/duty_10 \
      POWER_GROUPS_BAD_DIR=build/trial/bad

Each idle-power run took about 10 minutes, each power-groups run 7, and each
enable-duty run 2 seconds. The two power-groups runs went side by side.

Not checked
-----------

The duty comes from the RTL run of seed 1 alone, and the netlist's
registers were not compared with it cycle by cycle. The clock-pin share is
an estimate from the register's internal power with its data at rest. No
workload with appends or responses was measured, so the list items and the
response path show the workload's duty only.
