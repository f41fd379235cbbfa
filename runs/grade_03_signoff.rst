1 GHz grade, sign-off
=====================

Both levels of the grade were signed off in the main checkout on the layouts
of the grade's settings (partition run G1, top run G10), the partition first,
since the top's levels check reads its report. Each run that passed was made
with --record, and runs/signoff.csv keeps its figures.

GB1 and GB2 judged the partition. GB1 passed every check but record, since
the grade had no recorded figures yet. GB2, after the bench cases of the
allocation run were added to the ECO's bench patch, gave SIGNOFF PASS with 28
checks and recorded 40 figures::

  SIGNOFF PASS tce_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

GT1 judged the top of run G9 and failed the structure check alone::

  FAIL  structure    5 of 6 items passed, 44 s
          fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The chain segments had moved each scan output port onto the segment's last
net and left the partition pin on a net that still bore the port's name, so
a reader of the layout took the partition pin for a second driver of the
port. The segments now put the partition pin on a net of its own and drop
the old one (flow/top/scan.tcl), and run G10 laid the top out again with
that alone changed (flow timing after closure +26.4 ps on the port inputs,
+27.5 ps on the hold path). GT2 on G10 gave SIGNOFF PASS with 29 checks,
levels included::

  SIGNOFF PASS tce_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============  ==============
figure                     tce_bank_1ghz   tce_top_1ghz
=========================  ==============  ==============
setup slack, SS            +35.0 ps        +18.5 ps
hold slack, FF             +17.4 ps        +18.5 ps
static IR drop             0.61%           1.30%
clock skew                                 24.1 ps
port skew                                  10.0 ps
placed cells               21,264          20,661
coverage, lines/branches   96.2%, 95.5%    96.9%, 96.5%
mutants, all/control       90.0%, 80%      93.3%, 90%
workload                   2,000 per us    2,000 per us
latency                    10              10 in all 16 pairs
random updates a cycle     1.686           1.686
=========================  ==============  ==============

The own checks on the same layouts (make grade-flat-timing and the other
grade checks of flow/grade_checks.mk) all passed: flat timing over both
levels with all four placements and their port paths, setup +22.5 ps (SS,
port inputs) and hold +18.6 ps (FF), with the 700 ps and the 550 ps request
cases failing as they must; scan shift through every chain of both levels,
chains 0 to 8 of 2,290 flops and chain 9 of 519, the longest 8.4% above the
mean; the four-state reset run (its own bench at 1.176 ns, the random starts
at 1.0 ns); SLVT 2.0% of 105,717 cells over all levels; idle power 1.9% of
the workload (0.87 against 45.40 mW of standard cells); window peaks 2 and 3;
the floorplan checks of both levels against the frozen outlines; and the
feed points. The release run of make signoff repeats all of these in a fresh
clone.
