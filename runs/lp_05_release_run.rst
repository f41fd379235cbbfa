Release 1.4, release runs
=========================

Runs R7 and R8 are ``make signoff`` as one command in a fresh clone, with
build/ a link to an empty folder under /var/cache. Each builds all nine
configurations from RTL to GDS and signs them off in four lanes side by
side (850 MHz and ECO at 6 jobs, 1 GHz at 3, compact at 3, low-power at 4),
each lane running its own checks after its sign-off.

R7, commit 5677560
------------------

R7 took 103 minutes on 15 cores, beside a CI run for its first 12, and
ended::

  make signoff: not signed off: tce_bank_lp tce_top_lp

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
tce_bank_lp               SIGNOFF OPEN, 27 passed; open: mutants
tce_top_lp                SIGNOFF FAIL, 26 passed; failed: record; open: mutants, levels
========================  ==========================================================

The low-power top's record failed on cell area (3,158.1 against
3,046.9 um²) and setup (+86.4 against +56.7 ps). The top in the main
checkout, which LT4 had signed off, had not been placed again when the
partition's timing views changed, since the placement stage did not list
them among its inputs; R7 placed the top from empty against the new views.
Every top stage now lists the views it reads (commit 2988ae5), the main
checkout's low-power top then came out byte for byte as R7's, and run LT5
renewed its rows. All of R7's other checks passed, every own check of
every lane among them, and the nine finished DEFs equal the main
checkout's byte for byte.

R8, commit 2988ae5
------------------

R8 took 117 minutes on 15 cores, beside a CI run for its first 19, and
ended::

  make signoff: not signed off: tce_bank_lp tce_top_lp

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
tce_bank_lp               SIGNOFF OPEN, 27 passed; open: mutants (24 of 30; control 16 of 20 passed)
tce_top_lp                SIGNOFF OPEN, 27 passed; open: mutants (24 of 30; control 18 of 20 passed), levels
========================  ==========================================================

The record check passed in all nine, and the nine finished DEFs equal the
main checkout's and R7's byte for byte. Every own check of every lane
passed, the build's included: lp-lec, lp-flat-timing and its bad case,
lp-scan-shift, lp-xcheck, lp-vt-share, lp-idle-power, lp-window-peak, the
window, raise, idle gate and crossing reset proofs with their bad cases,
the crossing reset simulation and its bad case, lp-check-floorplan,
lp-check-power-sources, the gate checks and their bad cases, and
lp-power-table (workload standard-cell power 40.4% below release 1.1, both
power goals met) with its bad cases. The two low-power configurations are
open on the mutant bar over all modules alone, with the items of
signoff/pending, so release 1.4 is cut from this commit (tag v1.4) and is
not signed off.
