Compact derivative, sign-off
============================

The layouts of run C1 were signed off unchanged. CB1 and CT1 ran every
check with the bench as it stood before the window fill case was added, and
failed only for the missing rows of runs/signoff.csv; CT1's levels check
failed too, since it follows the partition's verdict. The fill case went
into the derivative's bench patch, and CB2 and CT2 ran every check again
with --record in the main checkout::

  SIGNOFF PASS tce_bank_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tce_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CB2 took 12.9 minutes at 7 jobs and CT2 28.3 minutes at 7 jobs, most of it
in the top's DRC. The figures equal CB1's and CT1's apart from the bench
and coverage of the lists run.

=======================================  ====================  ====================
figure                                   tce_bank_compact      tce_top_compact
=======================================  ====================  ====================
setup, SS                                +112.5 ps             +25.7 ps
hold, FF                                 +9.1 ps               +18.0 ps
worst setup path                         fire_credit to        req3_valid to the
                                         fire_data[13]         port 3 data register
worst hold path                          scan_in[0] to         (sign-off slack)
                                         update_op[65]/SI
IR drop, VDD and VSS                     0.25%, 0.51%          0.92%, 0.94%
power at TT                              29.79 mW              123.84 mW
placed cells                             16,263                19,566
registers                                3,022                 4,029
coverage, lines and branches             96.2%, 95.5%          96.9%, 96.5%
mutants, all and control                 96.7%, 80%            100%, 90%
bench: workload, latency, random         1,700.68, 10, 1.686   1,700.68, 10, 1.686
=======================================  ====================  ====================

Surviving mutants
-----------------

Both levels pass their mutant bars. The survivors are the kinds that the
mutant record of release 1.0 gives, each with the test that was written for
it and the reason it survives:

=====  =======  ===================================================  ==========================
level  mutant   change                                               mutant record entry
=====  =======  ===================================================  ==========================
bank   1        ring-side reset synchronizer's reset stuck at 0      the core reset into the
                                                                     ring side of the crossing
bank   90       walk-parity counter, bit 15 stuck at 0 (control)     the walk-parity counter's
                                                                     bit 15
bank   92       ring node's '!acknowledge' inverted (control)        the ring node's
                                                                     acknowledge term
bank   95       'captured' stuck at 0 in the poisoned-read branch    a poisoned read result and
                (control)                                            a queued append
bank   96       counter loop's busy term stuck at 1 (control)        the counter loop's busy
                                                                     term
top    94       a list-manager state constant (control)              a list-manager state
                                                                     constant
top    96       counter loop's stages_busy stuck at 1 (control)      the counter loop's busy
                                                                     term
=====  =======  ===================================================  ==========================

No new test was written for them in this release. The window-entry mutants
that survive in the released partition (entries past the third) are not in
the derivative's draw, and its all draw rises from 90.0% to 96.7%.

Own checks on the same layouts
------------------------------

=================================  ===================================================
check                              result
=================================  ===================================================
compact-flat-timing                func SS setup +32.0 ps (port inputs; registers +76.8,
                                   partition pins +107.7), func FF hold +19.0 ps
compact-flat-timing-bad            the 700 ps period and the 650 ps request budget fail
compact-scan-shift                 every chain shifts; top chains 1,730 (0 to 7), 1,738,
                                   519; longest +8.0% over the mean of 1,609.7
compact-xcheck                     no control output unknown after reset; random starts
                                   pass
compact-vt-share                   SLVT 4.0% over all levels
compact-idle-power                 2.7% (0.83 of 30.95 mW)
compact-window-peak                3 of 8 at most, in every run (latency 1, workload and
                                   idle 2, the other nine 3)
compact-window-case-bad            the fill case fails on a window that misses entries 2
                                   and up, alone and in the lists run
window-proof, window-proof-bad     at most 3 valid entries proved (4 s); a limit of 2
                                   fails at step 8 (21 s)
compact-check-floorplan            outline, 590 pins and 4 partitions as frozen
compact-check-power-sources        feed points are the pdn stage's bump plan
=================================  ===================================================

The savings against release 1.0 (``make compact-savings``) are in
Esashi-TCE releases, section Savings. The release run gives every figure
above again from a fresh clone.
