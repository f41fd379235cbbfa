Release 1.0 sign-off run
========================

Run R1 is ``make signoff``, started as one command in a fresh clone of
commit 9360008 with build/ a link to an empty folder under /var/cache. It
builds both levels from RTL to GDS, runs the sign-off command on tce_bank
and then on tce_top, and then every own check. It started at 08:17:37 UTC on
2026-12-24 and took 2,935 s (49 minutes), with the sign-off command at
8 cores and the layout stages at 4 threads, and ended with::

    make signoff: SIGNOFF PASS at both levels, and every own check passed

Result line of each level:

========  =================================================================================================
level     result
========  =================================================================================================
tce_bank  SIGNOFF PASS tce_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
tce_top   SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
========  =================================================================================================

The lock check is not applicable in a clone that has no specification lock
beside it. It passed in runs B7 and T6, on the same limit files. The record
check compared every figure with runs/signoff.csv of the release commit and
passed at both levels, so the layouts and figures of B7 and T6 were
rebuilt exactly.

Result of each own check:

=======================  ===========================================================================
check                    result
=======================  ===========================================================================
top-flat-timing          func SS setup +47.7 ps (all groups), func FF hold +18.5 ps, shift SS setup
                         +6450.4 ps, shift FF hold +18.5 ps; port inputs and outputs judged in each
xcheck                   no control output unknown after reset; resets and latency from three random
                         start states pass
scan-shift               13 chains shifted through (3 of tce_bank, 10 of tce_top); 0 SRAM accesses
                         while shifting, in 98,328 macro clock edges
vt-share                 VT SHARE PASS: SLVT 2.7%, limit 35%
idle-power               IDLE POWER PASS: idle is 2.1% of the workload, limit 15%
window-peak              window_peak_entries 2 in the workload run, 3 in the random run
bank-check-floorplan     passed, utilization 54.0%, 6 memories, 181 pins, frozen outline held
top-check-floorplan      floorplan rules met; outline, 590 pins and 4 partitions as frozen
top-check-power-sources  exit 0 (it prints only when signoff/tce_top_power.toml differs from the bump
                         plan of the power-grid stage)
=======================  ===========================================================================

Figures of the run:

==========================================  ==============  ==============
figure                                      tce_bank        tce_top
==========================================  ==============  ==============
setup slack, worst over modes and corners   +59.8 ps        +96.9 ps
hold slack, worst over modes and corners    +18.2 ps (FF)   +19.4 ps (FF)
static IR drop, VDD and VSS                 0.25%, 0.53%    1.14%, 1.10%
coverage, lines and branches                96.2%, 95.5%    96.8%, 96.2%
mutants, all and control                    90%, 80%        86.7%, 90%
placed standard cells                       21,239          17,900
==========================================  ==============  ==============

Nothing was skipped or waived. signoff/pending holds no row.

The CI script (.ci/run, which calls ``make ci``) ran on another fresh clone
of the same commit with an empty HOME and build/ a link to an empty folder:
``ci: 11 passed, 0 failed`` in 812 s (13.5 minutes).
