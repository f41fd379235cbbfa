Release 1.1 sign-off run
========================

Run R3 is ``make signoff``, started as one command in a fresh clone of
commit c551185 with build/ a link to an empty folder under /var/cache. It
builds both levels from RTL to GDS, synthesizes and patches the ECO, lays it
out on the routed release 1.0 top, runs the sign-off command on tce_bank,
tce_top and tce_top_eco, and then every own check. It took 92.7 minutes on
15 cores, with the sign-off command at 8 cores and the layout stages at 4
threads, and ended with::

    make signoff: SIGNOFF PASS at both levels and the ECO, and every own check passed

Result line of each configuration:

===========  ==========================================================================================
level        result
===========  ==========================================================================================
tce_bank     SIGNOFF PASS tce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top      SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
tce_top_eco  SIGNOFF PASS tce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
===========  ==========================================================================================

The lock check is not applicable in a clone that has no specification lock
beside it. The record check compared every figure with runs/signoff.csv and
passed in all three, so the release layouts and the ECO layout of run E4
were rebuilt exactly (ECO setup +58.2 ps, hold +17.5 ps).

Result of each own check on the ECO layout:

=====================  ============================================================================
check                  result
=====================  ============================================================================
eco-flat-timing        func SS setup +43.8 ps, func FF hold +18.4 ps, shift SS setup +6426.3 ps,
                       shift FF hold +18.4 ps; port inputs and outputs judged in each
eco-scan-shift         every chain shifted through, chain 8 3,914 flops; 0 SRAM accesses in
                       100,056 macro clock edges
eco-xcheck             resets and latency from three random start states pass
eco-vt-share           SLVT 2.6%, limit 35%
eco-idle-power         idle is 2.1% of the workload, limit 15%
eco-window-peak        2 entries in the workload, 3 in random traffic
eco-check-floorplan    outline, 590 pins and 4 partitions as frozen; both meshes as planned
eco-patch-check        0 mismatches over 4,678 observed points on each of three seeds
eco-check-frozen       610 removed and 281 moved cells, as signoff/tce_top_eco_frozen.toml lists
slot-wait              largest wait 8 eligible cycles in 12 runs, limit 22
slot-proof             ingress behaviour, invariants and the wait bound of 22 proved
eco-synth-timing       worst setup +226.8 ps, from the partitions' hold pins +303.4 ps and more
=====================  ============================================================================

The own checks of release 1.0 gave the figures of run R1 (release_1_0.rst):
flat timing setup +47.7 ps and hold +18.5 ps, SLVT 2.7%, idle power 2.1%,
chain 8 3,842 flops.
