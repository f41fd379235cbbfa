Release 1.3 sign-off run
========================

Run R5 is ``make signoff``, started as one command in a fresh clone of
commit 8bc7f9b with build/ a link to an empty folder under /var/cache. It
builds both levels of the 850 MHz grade, of the 1 GHz grade and of the
compact derivative from RTL to GDS, synthesizes, patches and lays out the
ECO on the routed release 1.0 top, and then runs three lanes side by side:
tce_bank, tce_top and tce_top_eco at 7 jobs, tce_bank_1ghz and tce_top_1ghz
at 4, tce_bank_compact and tce_top_compact at 4, each lane running its own
checks after its sign-off runs. The derivative's savings came last. It took
111.7 minutes on 15 cores, about 16 of them in the builds, and ended with::

    make signoff: SIGNOFF PASS at both levels, the ECO, the 1 GHz grade and the compact derivative, and every own check passed

Result line of each configuration:

================  ================================================================================================
level             result
================  ================================================================================================
tce_bank          SIGNOFF PASS tce_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top           SIGNOFF PASS tce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
tce_top_eco       SIGNOFF PASS tce_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
tce_bank_1ghz     SIGNOFF PASS tce_bank_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top_1ghz      SIGNOFF PASS tce_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
tce_bank_compact  SIGNOFF PASS tce_bank_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
tce_top_compact   SIGNOFF PASS tce_top_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
================  ================================================================================================

The lock check is not applicable in a clone that has no specification lock
beside it; ``signoff lock`` in the main checkout passes (35 files). The
record check compared every figure with runs/signoff.csv and passed in all
seven, so the layouts of runs B7, T6, E4, GB2, GT2, CB2 and CT2 were rebuilt
exactly, and the finished DEFs of all seven equal those of the main checkout
byte for byte, as does the savings table.

Worst slack of each configuration at sign-off, and flat timing:

================  ==========  ==========  =========================================
level             setup, SS   hold, FF    flat, both levels and four placements
================  ==========  ==========  =========================================
tce_bank          +59.8 ps    +18.2 ps
tce_top           +96.9 ps    +19.4 ps    setup +47.7 ps, hold +18.5 ps
tce_top_eco       +58.2 ps    +17.5 ps    setup +43.8 ps, hold +18.4 ps
tce_bank_1ghz     +35.0 ps    +17.4 ps
tce_top_1ghz      +18.5 ps    +18.5 ps    setup +22.5 ps, hold +18.6 ps
tce_bank_compact  +112.5 ps   +9.1 ps
tce_top_compact   +25.7 ps    +18.0 ps    setup +32.0 ps, hold +19.0 ps
================  ==========  ==========  =========================================

Own checks on the compact derivative's layouts:

============================  ====================================================================
check                         result
============================  ====================================================================
compact-flat-timing           func SS setup +32.0 ps (port inputs; registers +76.8, partition
                              pins +107.7), func FF hold +19.0 ps; all four placements and port
                              paths judged
compact-flat-timing-bad       the 700 ps period and the 650 ps request budget (-88.0 ps on a port
                              path) fail, as they must
compact-scan-shift            every chain of both levels shifted through; top chains 0 to 7 of
                              1,730 flops, chain 8 of 1,738, chain 9 of 519, longest 8.0% above
                              the mean of 1,609.7 (limit 10%); partition chains 1,458, 1,458, 102
compact-xcheck                no control output unknown after reset; resets and latency from
                              three random start states pass
compact-vt-share              SLVT 4.0%, limit 35%
compact-idle-power            idle is 2.7% of the workload (0.83 against 30.95 mW), limit 15%
compact-window-peak           largest peak 3 of 8 entries over all twelve runs (latency 1,
                              workload and idle 2, the other nine 3)
compact-window-case-bad       the fill case fails alone and in the lists run on a window that
                              misses entries 2 and up
window-proof                  at most 3 valid entries, and every lookup finds its entry, proved
window-proof-bad              a limit of 2 fails with a trace, as it must
compact-check-floorplan       both levels as frozen in the derivative's records
compact-check-power-sources   signoff/tce_top_compact_power.toml is the pdn stage's bump plan
compact-savings-bad           the savings table fails without a report, as it must
compact-savings               the table of the README, equal to the main checkout's
============================  ====================================================================

Own checks on the 850 MHz, ECO and 1 GHz layouts gave the figures of runs
R1, R3 and R4: SLVT 2.7%, 2.6% and 2.0%; idle power 2.1%, 2.1% and 1.9%;
chains 8 of 3,842 and 3,914 flops at 850 MHz and a balance of +8.4% in the
1 GHz grade; window peaks 2 and 3; the ECO's patch check, frozen table,
largest wait of 8 eligible cycles, slot proof and synthesis timing. The
1 GHz grade's four-state reset run now runs its own bench at 1.000 ns as
well, and passes.
