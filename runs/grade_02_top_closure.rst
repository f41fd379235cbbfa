1 GHz grade, closure of the top
===============================

Runs G3 to G9 lay out the grade's own top: the spine synthesized from the
patched RTL at 1.000 ns against the grade partition's views, on the frozen
floorplan, with the two changes of the trial record (no layout budget on
scan_en, balanced chains). Slack by class comes from
``flow/scripts/path_classes.tcl`` on the finished layout at SS in mission
mode. Sign-off figures come from ``signoff run signoff/tce_top_1ghz.toml
--only slack,electrical,clocks`` on the same layout.

Rounds
------

G3 is the first layout of the grade's own spine, synthesized at the period.
The path from a partition's hold output to the grant registers binds at
+10.6 ps, 24 cells deep, and the port inputs keep +34.9 ps. Synthesis sees
the partitions' hold as a free input, as the slot-allocation ECO found.

G4 aims synthesis 10% below the period, as the ECO does. The hold path gains
(+32.2 ps, 20 cells), but a request input now binds, and sign-off misses it
by 0.2 ps::

  fail setup/func/SS: -0.000233 ns (at least 0), req1_valid to
    u_spine.g_port[1].u_ingress.port_data[42]$_DFFE_PP_/D; 1 of 8418 endpoints miss

Five hold buffers (hold5210 to hold5212, hold7888, hold7889) stand in front of
that register, 170 ps at SS, and leave it +64.6 ps of hold at FF, where it
needs 20. The port register is clocked 66 ps before the registers' mean at SS
and 38 ps after it at FF. Its gated branch is built of LVT buffers below the
clock gate, while the tree above the gates is RVT, so the branches move
against each other between corners, and a port path with a zero hold budget
then needs both setup at SS and delay at FF. The top holds 1,557 hold
buffers.

G5 builds the whole tree below the trunk of RVT buffers. The gated branches
become about 130 ps deep, so the clock gates sit that far before the mean,
and the request valids miss at their gate enables::

  port -> register             -23.4      15  req0_valid -> u_spine.g_port_gate[0].u_gate.u_icg/ENA

G6 builds it of LVT buffers alone, which keeps the gated branches as short as
in G4 and one flavour over the corners. Hold buffers fall to 963. In the
layout's timing the hold path binds at +11.5 ps and the ports keep +16.3 ps,
but sign-off misses the hold path by 5.1 ps::

  fail setup/func/SS: -0.005133 ns (at least 0), u_bank0/hold to
    u_spine.u_arbiter.bank_op_data[33]$_DFFE_PP_/D; 2 of 8418 endpoints miss

Sign-off's extraction reads this path later than the router's: the
partition's clock pin at 205.2 ps against 193.6 ps, and the data at the
register at 1,316.1 ps against 1,295.0 ps. On a 20-cell path with 120 um of
wire that is 21 ps, so the layout needs about 25 ps in its own timing.

G7 asks every repair for 30 ps (setup_margin 30). Repair adds buffers
everywhere, 1,185 hold buffers among them, and the result is worse (+7.5 ps
on the ports, +17.9 ps on the hold path). Dropped.

G8 adds two trunk buffers at the spine's tap, to clock the spine later than
the partitions, whose own trees put their flops about 150 ps after the
spine's. The tree builder balanced the spine against the trunk again, and
the hold path stayed at +12.2 ps. Dropped.

G9 is G6 with a closure stage after routing (``flow/top/closure.tcl``): on
the extracted layout, late cells get a faster threshold voltage of the same
footprint, SLVT included, until their paths keep 25 ps. No cell moves, so
the routing stands. It changed 17 cells, and the hold slack did not move::

  [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
  worst slack max 25.27
  worst slack min 17.50

Sign-off's slack check then passes, +18.9 ps setup at SS and +18.3 ps hold
at FF in mission mode.

======  ==================================  =========  =========  =========  =======  ============
run     change                              hold path  port path  sign-off   hold     hold
                                            (flow)     (flow)     setup      buffers  (sign-off)
======  ==================================  =========  =========  =========  =======  ============
G3      grade's own spine, aim 1.00         +10.6 ps   +34.9 ps                       
G4      synthesis aim 0.90                  +32.2 ps   +3.3 ps    -0.2 ps    1,557    +19.1 ps
G5      RVT tree below the trunk            +7.6 ps    -23.4 ps
G6      LVT tree below the trunk            +11.5 ps   +16.3 ps   -5.1 ps    963
G7      G6 and setup margin 30 ps           +17.9 ps   +7.5 ps               1,185
G8      G6 and two delay buffers at spine   +12.2 ps   +36.9 ps              999
G9      G6 and closure stage                +31.2 ps   +25.2 ps   +18.9 ps   963      +18.3 ps
======  ==================================  =========  =========  =========  =======  ============

G9's settings are those of the grade: synthesis aim 0.90, the LVT tree below
the trunk and the closure stage (flow/top/settings_1ghz.tcl and
flow/grade.mk). Its full sign-off is in the grade's sign-off record.
