Release 1.5 release run
=======================

R9 is ``make signoff`` as one command in a fresh clone of commit 585b3c4,
the commit of release 1.5 (tag v1.5), with build/ linked to an empty
folder under /var/cache and an empty HOME, on 15 cores. It built every
configuration from RTL to GDS and signed off all thirteen in six lanes
side by side: 850 MHz with release 1.1's ECO, 1 GHz, compact, low-power,
the spare-cell base and the metal-only ECO.

R9, commit 585b3c4
------------------

R9 took 153 minutes, and ended::

  make signoff: not signed off: tce_bank_lp tce_top_lp

====================  ==========================================================
configuration         verdict
====================  ==========================================================
tce_bank              SIGNOFF PASS, 28 passed
tce_top               SIGNOFF PASS, 29 passed
tce_top_eco           SIGNOFF PASS, 30 passed
tce_bank_1ghz         SIGNOFF PASS, 28 passed
tce_top_1ghz          SIGNOFF PASS, 29 passed
tce_bank_compact      SIGNOFF PASS, 28 passed
tce_top_compact       SIGNOFF PASS, 29 passed
tce_bank_lp           SIGNOFF OPEN, 27 passed; open: mutants
tce_top_lp            SIGNOFF OPEN, 27 passed; open: mutants, levels
tce_bank_spare        SIGNOFF PASS, 28 passed
tce_top_spare         SIGNOFF PASS, 29 passed
tce_bank_metal_eco    SIGNOFF PASS, 29 passed
tce_top_metal_eco     SIGNOFF PASS, 30 passed
====================  ==========================================================

The record check passed in all thirteen, and the thirteen finished DEFs
equal the main checkout's byte for byte, the four of release 1.5 among
them, from which runs SB1, ST1, MB1 and MT1 were made. Every own check of
every lane passed. The spare-cell base's and the metal ECO's printed:

::

    metal-eco-lec: [2026-12-26 05:04:48.881] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certifi
    metal-eco-flat-timing: shift FF: hold registers +18.1, partition pins +33.6, port inputs +20.0, port outputs +34.0, all +18.1 ps
    metal-eco-flat-timing-bad: Error: flat_timing.tcl, 84 flat timing fails in func mode at SS: port inputs setup -62.6 ps (req0_valid to u_s
    metal-eco-scan-shift: SCAN BALANCE PASS
    metal-eco-xcheck: xcheck: latency from random start 3 passes
    metal-eco-vt-share: VT SHARE PASS: SLVT 3.1%, limit 35%
    metal-eco-idle-power: IDLE POWER PASS: idle is 2.1% of the workload, limit 15%
    metal-eco-window-peak: window: random, FIGURE window_peak_entries 3
    metal-eco-check-floorplan: floorplan rules met
    metal-eco-plan-bad: metal eco plan: a shared reset gate is refused, as it must be
    metal-eco-report-bad: metal eco report: a change on a held layer fails, as it must
    spare-lec: [2026-12-26 05:22:31.013] [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certifi
    spare-flat-timing: shift FF: hold registers +18.1, partition pins +33.5, port inputs +20.8, port outputs +33.9, all +18.1 ps
    spare-flat-timing-bad: Error: flat_timing.tcl, 84 flat timing fails in func mode at SS: port inputs setup -62.6 ps (req0_valid to u_s
    spare-scan-shift: SCAN BALANCE PASS
    spare-vt-share: VT SHARE PASS: SLVT 3.1%, limit 35%
    spare-idle-power: IDLE POWER PASS: idle is 2.1% of the workload, limit 15%
    spare-check-floorplan: floorplan rules met
    spare-check-power-sources: spare power sources: the bump plan of build/tce_top_spare/pdn is that of signoff/tce_top_power.toml
    spare-cell-count: partition mix: AND2x2_ASAP7_75t_R 46, AO22x1_ASAP7_75t_R 23, AOI21x1_ASAP7_75t_R 23, BUFx4_ASAP7_75t_R 23, DFF
    spare-cell-count-bad: spare cells: a bound of 0.5% fails, as it must

The flat timing bad cases print the failure that they must find. The two
low-power configurations stay open on the mutant bar over all
modules, as in release run R8, with the items of signoff/pending. The four
configurations of release 1.5 give SIGNOFF PASS, so release 1.5 is cut
from this commit (tag v1.5), and the 850 MHz hand-off becomes the metal
ECO's top with its partition and views.
