Metal-only ECO on the spare-cell base
=====================================

The change lets a ring write clear the bank's event counters (registers
0x11 to 0x17) and the spine's credit overflow flags (bit 4 of fire0_credit
and fire1_credit), as the interface specification states in section
Clearing writes. It is made on the routed spare-cell base of runs SB1 and
ST1 with spare cells and wires alone, by the ECO stage of flow/metal_eco
(make tce_bank_metal_eco-layout and tce_top_metal_eco-layout). Runs MB1
(tce_bank_metal_eco) and MT1 (tce_top_metal_eco) are its sign-off with
--record.

The stage
---------

The plan tool resolves the change against the base netlist. Each counter
is cleared through the gates of its input cone that read the synchronized
core reset, and the tool refuses a group whose reset gate feeds a register
outside it:

::

    metal eco plan: sec_count: 16 registers, 17 reset pins low in reset, through sec_count_clear (NOR2x1_ASAP7_75t_R) from net1984
    metal eco plan: fire_count: 32 registers, 36 reset pins low in reset, through fire_count_clear (NOR2x1_ASAP7_75t_R) from net2479
    metal eco plan: frame_address: 8 registers, 2 reset pins tied to the released level
    metal eco plan: 47 gates, 156 pins moved
    metal eco plan: fire0_overflow: 1 registers, 1 reset pins high in reset, through fire0_overflow_set (OR2x2_ASAP7_75t_R) from net1852
    metal eco plan: 18 gates, 9 pins moved

Three forms of the route were tried on the partition. Routing in place
with incremental global and detailed routing added shapes on M2 to M6.
Narrowing the detailed router to M2 to M4 made it route anew every net with
wire above M4 (all of M5 and M6 removed and 2,081 extraction faults), and
neither the global router's layer adjustments nor taking the touched nets
first without timing kept the new nets below M5. The stage now routes the
touched nets in a session of their own from the DEF, with every other net
turned into special wiring, on M2 to M4, and splices their wiring into the
base. A net that only gained pins keeps its wire. The first layout also
drove 36 reset pins of fire_count from one NOR2x1 and loaded the root of
the reset tree with seven more inputs, which gave slews of 332 and 423 ps
against 320; each combining gate now takes the reset net nearest its
group, and one that drives more than 12 pins does so through a BUFx4.

=====================================  ===============  ===============
figure                                 partition        top
=====================================  ===============  ===============
spares used                            47 gates and a   18 gates and a
                                       tie-high         tie-high
                                       inverter         inverter
spares left                            320 of 368       189 of 208
pins moved                             156              9
nets touched, of them routed anew      83, 22           43, 10
nets rerouted, of them new             83, 48           43, 19
cells added, removed, resized, moved   0, 0, 0, 0       0, 0, 0, 0
router and antenna violations          0, 0             0, 0
=====================================  ===============  ===============

Spares left by kind, partition: INVx2 43, BUFx4 17, NAND2x1 43, NOR2x1 32,
AND2x2 33, OR2x2 37, and every XOR2x1, AO22x1, AOI21x1, OAI21x1 and
DFFHQNx1 (23 each). Top: INVx2 24, BUFx4 13, NAND2x1 24, NOR2x1 23,
AND2x2 19, OR2x2 21 and all 13 of each other kind. The stage's report
(finish/eco_report.txt) lists each gate with its spare.

Layers
------

Shapes of each layer, from the stage's report (flow/metal_eco/report.py,
by net and layer against the base's DEF):

=====  =========  =======  =====  =========  =======  =====
       partition                  top
-----  -------------------------  -------------------------
layer  shapes     removed  added  shapes     removed  added
=====  =========  =======  =====  =========  =======  =====
M2     99,237     515      642    87,297     154      249
M3     76,087     326      657    76,124     105      299
M4     26,198     83       273    37,814     67       115
M5     15,610     8        0      30,968     42       0
M6     3,059      0        0      12,637     17       0
M7                                6,190      7        0
V1     80,366     317      360    68,558     73       93
V2     95,166     341      601    87,685     88       307
V3     29,824     116      502    41,309     64       221
V4     12,186     14       0      19,954     35       0
V5     5,797      0        0      12,555     16       0
V6                                10,709     14       0
=====  =========  =======  =====  =========  =======  =====

No shape is added above M4 at either level. The partition's nets that are
routed anew had no wire above M5, so M6 and V5 are held, and sign-off's
frozen check holds them. At the top the two clock gate enables, whose ENA
pins move to the new OR2 gates, ran up to M7, so M5 to M7 and V4 to V6 lose
their shapes and no layer is held. A route that keeps the old wire of a net
that loses a pin, cut back to its branch point, would hold them; the stage
does not do that.

Sign-off's frozen check of MB1 (MT1 gives the same seven items, without
held layers, with 43 nets rerouted):

::

    base_layers pass 0 changes
    placement pass 0 changes
    pins pass 0 changes
    pin_order pass 0 changes
    outline pass 0 changes
    ports pass 0 changes
    clock_tree pass 0 changes
    layer/M6 pass 0 changes
    layer/V5 pass 0 changes

Held with M5 as well, the check fails on three vias of rerouted reset nets
(VIA45 gone at 95.676 13.404 and two more), as it must.

Timing, power and drop
----------------------

=====================================  ===============  ===============
figure                                 base             ECO
=====================================  ===============  ===============
partition setup, SS                    +90.0 ps         +90.1 ps
partition hold, FF                     +17.8 ps         +17.8 ps
partition setup, FF                    +267.1 ps        +266.1 ps
partition hold, SS                     +45.1 ps         +45.3 ps
partition power                        31.20 mW         31.20 mW
partition leakage (TT)                 0.788 mW         0.788 mW
partition IR drop                      0.53%            0.53%
top setup, SS                          +59.2 ps         +59.3 ps
top hold, FF                           +18.8 ps         +18.9 ps
top setup, FF                          +300.7 ps        +301.6 ps
top hold, SS                           +46.7 ps         +47.8 ps
whole design power                     129.46 mW        129.47 mW
top IR drop                            1.14%            1.14%
flat setup, four placements            +57.4 ps         +57.4 ps
flat hold, four placements             +18.1 ps         +18.1 ps
idle standard-cell power               2.1%             2.1% (0.83 of 38.98 mW)
=====================================  ===============  ===============

The worst new path of the partition keeps 267.4 ps of setup (request_seen
to a counter's reset gate), and at the top 75.6 ps (request_seen to the
enable of g_fire_gate[0]'s ICG, the end that the plan names as the
tightest), by the stage's own timing on the extracted layout.

Flat timing by placement
------------------------

Flat timing over both levels (make top-flat-timing-placements), in ps,
base / ECO, mission mode: setup at SS of paths ending inside each
partition copy and of those with its port paths, hold at FF the same.

========================  =============  ================  ================  ====================
placement                 setup inside   setup with ports  hold inside (FF)  hold with ports (FF)
========================  =============  ================  ================  ====================
u_bank0 (R0, north-west)  +78.8 / +78.8  +129.4 / +129.3   +18.1 / +18.1     +76.8 / +76.8
u_bank1 (MY, north-east)  +78.8 / +78.8  +148.1 / +148.0   +18.1 / +18.1     +77.1 / +77.1
u_bank2 (R0, south-west)  +78.8 / +78.8  +184.2 / +183.2   +18.1 / +18.1     +49.9 / +49.1
u_bank3 (MY, south-east)  +78.8 / +78.8  +217.7 / +216.8   +18.1 / +18.1     +33.5 / +33.6
========================  =============  ================  ================  ====================

Mutants and bench
-----------------

MB1's draw of 30 over all modules catches 27 (90%) and its control draw 16
of 20 (80%). The survivors are those of the released partition's draws
(record Surviving mutants at both levels): the core reset into the ring
side of the crossing (0), window entries past the third (14, 24), the walk
parity counter's bit 15 (90, whose killing run of 32,800 walks is in the
low-power build's bench and not in this one), a poisoned read result with a
queued append (95), and two terms of the root gate's activity: the
counter loop's busy stuck at 1 (96), which only keeps the gate open, and
the fire queue's count left out (97), which the fire and credit terms
cover whenever the queue can send, an argument that no check here makes.
None lies in the change.

MT1's draws catch 28 of 30 (93.3%) and 17 of 20 (85%). Its survivors are
window entries past the third (24, 25), the list-manager state constant
(94) and the counter loop's busy (98), all survivors of the released
top's draws, and one in the change (96, control): the frame address loads
on the second byte of any state, not only in RECEIVE. The ring carries one
frame at a time (interface specification, section Register ring: the master
sends a frame only after the previous one has come back), so no byte
reaches a node outside RECEIVE and no legal input shows the mutant; that is
an argument, and no check here makes it. The bench's twelve runs pass at
both levels, the clears following the ring run.

Sign-off
--------

::

    SIGNOFF PASS tce_bank_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_top_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of the ECO passed on these layouts: metal-eco-lec (the
finished partition against the patched RTL, equivalent), metal-eco-flat-timing
and its bad case, metal-eco-scan-shift with the chain balance,
metal-eco-xcheck, metal-eco-vt-share, metal-eco-idle-power,
metal-eco-window-peak, metal-eco-check-floorplan, and the stage's bad
cases metal-eco-plan-bad (a reset gate shared outside its group refused)
and metal-eco-report-bad (a held M3 fails).

