Idle power and the spine's clock gates
======================================

The idle-power check ran the final netlists of both levels with parasitics on
the bench's idle and workload runs and compared their standard-cell power at
the typical corner::

    idle     standard cells    6.9551 mW
    workload standard cells   30.5213 mW
    IDLE POWER FAIL: idle is 22.8% of the workload, limit 15%

In the idle activity 4,545 registers still took clock edges: the spine's port
queues, fire buffers, slot arbiter, crossbar and response path, which had no
clock gate, and the ring nodes. Each clocked register with quiet data costs
about 1 uW in this kit.

Eight clock gates now cover the spine: one for each request port, one for the
slot arbiter and crossbar, one for the response path and one for each fire
port. Each enable is the unit's own activity or an input that loads it in the
same cycle, ORed with the core reset so that synchronous resets act. A single
root gate for the whole spine was tried first and rejected: its enable path
from the raw inputs missed setup by 55 ps after routing and its one deep
subtree took 5,126 hold buffers.

The clock step then stopped, because it builds trees only on the nets it is
given and the new gates sat between the spine tap and their registers. The
gates are now placed beside the spine tap and their trees are built first.
Flat hold at FF fell to +0.3 ps, because the spine's registers now arrive
60 to 80 ps later than the partitions' clocks, so hold repair at both levels
aims at 20 ps.

=============================  ===========  ===========
figure                         before       after
=============================  ===========  ===========
idle standard-cell power       6.73 mW      0.81 mW
workload standard-cell power   30.49 mW     30.75 mW
idle ratio                     22.1%        2.6%
flat setup at SS               +72.8 ps     +73.4 ps
flat hold at FF                +10.0 ps     +16.5 ps
=============================  ===========  ===========

The before column was re-measured on the same flow as the after column, so
it differs a little from the first figure above. The ring nodes stay ungated:
a gate inside the node would need a test_mode port, and a trial of it dropped
the last byte of a frame in Verilator's ordering of the gated ring clock.
