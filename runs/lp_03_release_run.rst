Low-power build, release run
============================

Run R6 is ``make signoff`` as one command in a fresh clone of commit
7ef3aa5, with build/ a link to an empty folder under /var/cache. It built
all nine configurations from RTL to GDS in about 16 minutes and signed them
off in four lanes side by side (850 MHz and ECO at 6 jobs, 1 GHz at 3,
compact at 3, low-power at 4), each lane running its own checks after its
sign-off. It took 110 minutes on 15 cores and ended::

  make signoff: not signed off: tce_bank_lp tce_top_lp lp-power-table

========================  ==========================================================
configuration             verdict
========================  ==========================================================
tce_bank                  SIGNOFF PASS, 28 passed
tce_top                   SIGNOFF PASS, 29 passed
tce_top_eco               SIGNOFF PASS, 30 passed
tce_bank_1ghz             SIGNOFF PASS, 28 passed
tce_top_1ghz              SIGNOFF PASS, 29 passed
tce_bank_compact          SIGNOFF PASS, 28 passed
tce_top_compact           SIGNOFF PASS, 29 passed
tce_bank_lp               SIGNOFF OPEN, 27 passed; open: mutants (24 of 30, 13 of 20)
tce_top_lp                SIGNOFF OPEN, 27 passed; open: mutants (23 of 30), levels
========================  ==========================================================

The record check passed in all nine: every layout was rebuilt exactly, and
all nine finished DEFs equal the main checkout's byte for byte, so the
change to the partition's clock-tree script leaves the released layouts as
they were. lock is not applicable in a clone. Every own check of every lane
passed, the build's included (lp-lec, lp-flat-timing and its bad case,
lp-scan-shift, lp-xcheck, lp-vt-share, lp-idle-power, lp-window-peak,
lp-window-proof and its bad case, lp-check-floorplan,
lp-check-power-sources, lp-gate-checks and its bad cases), apart from
lp-power-table. That table was written with the same figures as in the
main checkout and a workload saving of 41.1% against the target of 25%,
and the check failed because it names the two open verdicts.

The low-power partition's mutant draw now catches mutant 15 in the lists
run, so its bar reads 24 of 30 against 23 in LB2; the rest is as in the
record of LB2 and LT2. Release 1.4 is not cut, since two of the nine
configurations are not signed off.
