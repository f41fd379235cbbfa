Release 1.2 sign-off run
========================

Run R4 is ``make signoff``, started as one command in a fresh clone of
commit f46a3c9 with build/ a link to an empty folder under /var/cache. It
builds both levels of the 850 MHz grade and of the 1 GHz grade from RTL to
GDS, synthesizes, patches and lays out the ECO on the routed release 1.0
top, runs the sign-off command on the five configurations in two lanes side
by side (tce_bank, tce_top, tce_top_eco and tce_bank_1ghz, tce_top_1ghz,
7 cores each), and then every own check. It took 101.5 minutes on 15 cores
and ended with::

    make signoff: SIGNOFF PASS at both levels, the ECO and the 1 GHz grade, and every own check passed

Result line of each configuration:

=============  ==============================================================================================
level          result
=============  ==============================================================================================
tce_bank       SIGNOFF PASS tce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top        SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
tce_top_eco    SIGNOFF PASS tce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
tce_bank_1ghz  SIGNOFF PASS tce_bank_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top_1ghz   SIGNOFF PASS tce_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
=============  ==============================================================================================

The lock check is not applicable in a clone that has no specification lock
beside it; ``signoff lock`` in the main checkout passes. The record check
compared every figure with runs/signoff.csv and passed in all five (39, 42,
42, 39 and 42 figures), so the layouts of runs B7, T6, E4, GB2 and GT2 were
rebuilt exactly, and the finished DEFs of all five equal those of the main
checkout byte for byte. The ECO's figures are those of run E4 with the new
bench cases in its bench.

Own checks on the 1 GHz layouts:

==========================  ====================================================================
check                       result
==========================  ====================================================================
grade-flat-timing           func SS setup +22.5 ps (port inputs; registers +23.8, partition pins
                            +28.4), func FF hold +18.6 ps; shift SS setup +6473.5 ps, shift FF
                            hold +18.6 ps; all four placements and port paths judged
grade-flat-timing-bad       the 700 ps period fails (-276.2 ps) and the 550 ps request budget
                            fails on a port path (-76.5 ps), as they must
grade-scan-shift            every chain of both levels shifted through: top chains 0 to 8 of
                            2,290 flops, chain 9 of 519, longest 8.4% above the mean (limit
                            10%); partition chains 2,087, 2,087 and 102; no SRAM access
grade-xcheck                resets and latency from three random start states pass
grade-vt-share              SLVT 2.0%, limit 35%
grade-idle-power            idle is 1.9% of the workload (0.87 against 45.40 mW), limit 15%
grade-window-peak           2 entries in the workload, 3 in random traffic
grade-check-floorplan       both levels as frozen: partition outline and pins, top outline, 590
                            pins, 4 partitions, channels
grade-check-power-sources   the grade's bump plan is that of signoff/tce_top_power.toml
==========================  ====================================================================

Own checks on the 850 MHz layouts gave the figures of runs R1 and R3: flat
timing of release 1.0 setup +47.7 ps and hold +18.5 ps, SLVT 2.7%, idle power
2.1%; of the ECO setup +43.8 ps and hold +18.4 ps, chain 8 of 3,914 flops,
SLVT 2.6%, idle power 2.1%, the patch check 0 mismatches over 4,678 points on
three seeds, the frozen table 610 removed and 281 moved cells, the largest
wait 8 eligible cycles against 22, the slot proof, and synthesis timing
every setup path keeping 40 ps.
