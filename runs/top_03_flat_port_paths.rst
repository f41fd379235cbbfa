Port paths in flat timing
=========================

Flat timing reads both levels' netlists with all four partition copies and
their parasitics. It judged register and partition-pin paths and only
reported port paths, because these read -11.7 ps of hold at FF while the
top's own sign-off passed the port budgets. The budgets count from the
register nearest the mean clock arrival, and over the flat view that mean
took in the partitions' 11,696 registers and SRAMs, which are clocked about
40 ps before the spine's registers at FF. The reference fell on a partition
flop, against 244.8 ps for the mean over the top's own 3,844 core
registers::

    1.6  205.2 ^ u_bank2/u_counter_loop.correct_data[68]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  205.2 v input external delay
    ...
  -11.7   slack (VIOLATED)

Flat timing now reads the constraints as before the tree, so that the port
delays come without a reference pin, and sets each delay again from the
register of the top nearest the mean over the top's own registers of its
clock, which is how the top's own run chooses it. Each mode and corner runs
in a session of its own, and register paths, register paths through the
partition pins, port input paths, port output paths and all paths are
judged together: setup at SS, hold at SS and FF. A budget of 650 ps on the
request inputs, in place of 530 ps, fails on ``req3_valid`` at -25.4 ps, and
the 700 ps period still fails.

Run T3's layouts (commit e046975), worst slack in ps:

===========  =====  =========  ==========  ===========  ============  ======
mode         check  registers  partition   port inputs  port outputs  all
                               pins
===========  =====  =========  ==========  ===========  ============  ======
func, SS     setup  +119.1     +186.7      +94.6        +153.1        +94.6
func, SS     hold   +40.8      +118.8      +27.2        +72.0         +27.2
func, FF     hold   +18.1      +48.5       +10.3        +30.1         +10.3
shift, SS    setup  +8,943.1   +9,010.7    +6,405.4     +6,507.1      +6,405.4
shift, SS    hold   +40.8      +118.8      +27.2        +72.0         +27.2
shift, FF    hold   +18.1      +48.5       +10.3        +30.1         +10.3
===========  =====  =========  ==========  ===========  ============  ======

The reference registers differ from those of the top's own sign-off run
(``u_spine.g_port[1].u_ingress.second_entry[209]`` at FF against
``...g_port[0].u_ingress.second_entry[253]``), each the nearest to the mean
in its own session. Port input hold reads about 10 ps worse here than in sign-off: the
router's timer removes no common clock pessimism between the reference
register and the capturing one, and the open timer on the same netlists and
parasitics reads +20.5 ps for the port inputs at FF and +38.6 ps for the
outputs, where sign-off reads +20.8 ps on ``req2_data[37]``. Flat timing
keeps the more pessimistic reading.
