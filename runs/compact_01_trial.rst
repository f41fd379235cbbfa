Compact derivative, trial
=========================

Both levels of the derivative were synthesized and laid out once (run C1)
from the copy of rtl/ with the slot-allocation patch and HAZARD_DEPTH 8,
with the 850 MHz grade's constraints and flow, the partition on an outline
of 237 sites and the top on the die that follows. Scan flops, clock gates,
5% OCV and the 35 ps and 8 ps of uncertainty were in from the start. The
figures below were read before any fix was chosen, and none was needed.

Synthesis
---------

::

  tce_bank  13507 cells, 3022 of them registers, area 7467.0; the clock of 1176 ps is met with 8 ps to spare
  tce_top   15198 cells, 4029 of them registers, area 2215.6; the clock of 1176 ps is met with 120 ps to spare

The partition loses 4,609 synthesized cells and 1,258 registers against
depth 20 (12 entries of 104 registers and 10 registers of identifier in the
counter loop). The spine is release 1.1's, aimed 10% below the period.

Floorplan
---------

=============================  ====================  ====================
item                           release 1.0           C1
=============================  ====================  ====================
partition outline              112.752 x 143.910 um  102.384 x 143.910 um
partition area                 16,226 um²            14,734 um²
starting utilization           53.1%                 53.2% (53.18%)
die                            249.696 x 315.900 um  228.960 x 315.900 um
die area                       78,879 um²            72,328 um²
channel                        5.130 um              5.130 um
=============================  ====================  ====================

238 sites would start at 52.96%. The placed partition reads 54.0% in the
floorplan check after the scan flops are swapped in. Every top pin lies
10.368 um west of its released place, and the east partitions at 126.576 um.

Layout
------

==================================  ==========  ==========
figure                              tce_bank    tce_top
==================================  ==========  ==========
placed cells                        16,263      19,566
hold buffers                        972         1,218
setup after routing, flow           +81.2 ps    +30.8 ps
hold after routing, flow            +11.9 ps    +19.1 ps
setup at sign-off, SS               +112.5 ps   +25.7 ps
hold at sign-off, FF                +9.1 ps     +18.0 ps
==================================  ==========  ==========

The top's sign-off figures are from a run of the slack and parasitics
checks alone (``--only slack,parasitics``) on the C1 layout; both levels
were then signed off in full.

Paths by class on the finished layouts, SS, mission mode, extracted
parasitics (``flow/scripts/path_classes.tcl``), partition::

  class                     slack ps failing launch ps levels   cell ps   wire ps  worst path
  port -> register             106.7       0     907.2     10     298.9       9.4  fire_credit -> u_fire_queue.fire_data[13]
  register -> register         119.1       0     329.1     25     897.0       4.1  u_counter_loop.update_op[19] -> result_state[57]
  sram -> register             143.4       0     522.9     21     657.7      14.3  u_trigger_sram0 rd_out[19] -> cursor_entry[5]
  register -> sram             164.5       0     379.9     12     798.4      19.6  known_threshold[32] -> u_trigger_sram0 wd_in[63]
  register -> port             230.8       0     359.3      2     131.4       5.8  init_done -> init_done

and top, with the derivative partition's slow view::

  class                     slack ps failing launch ps levels   cell ps   wire ps  worst path
  port -> register              30.7       0     987.7     11     440.6      38.3  req3_valid -> g_port[3].u_ingress.port_data[57]
  register -> register          76.8       0     525.6     24     926.7      10.2  g_port[0].port_valid -> g_port[2].order_count[3]
  port -> port                 133.7       0       2.6     10     458.5      51.2  rst_n -> req0_ready
  register -> port             159.7       0     572.2      5     260.0      31.7  g_port[0].ready -> req0_ready
  port -> partition            204.1       0     998.1      2     131.0      24.6  scan_in[0] -> u_bank0/scan_in[0]
  partition -> register        249.3       0     642.5      8     546.9      62.5  u_bank3/rsp_valid -> merge_data[143]
  register -> partition        401.5       0     567.4      3     169.2      28.5  bank_fire_credit[0] -> u_bank0/fire_credit
  partition -> partition      7205.9       0     418.9      2     116.5      33.5  u_bank1/ring_out_valid -> u_bank2/ring_in_valid

The partition's counter loop keeps 119 ps or more in every stage::

  counter loop stage                slack ps launch ps levels   cell ps   wire ps
  2 counter SRAM data to syndrome      169.1     518.8      7     645.2       8.9
  3 correction to update               286.0     351.8     12     687.2      30.0
  3 correction to head read            202.8     374.4     14     746.6      16.2
  4 add, compare and pop               119.1     329.1     25     897.0       4.1
  4 head entry to result               195.7     522.9     11     609.2      12.4
  write-back to counter SRAM           685.4     350.5      5     289.5      22.3

At the top the
request port into the port register binds, as in the 850 MHz grade: the
capture register sits 63 ps earlier on the tree than the port's reference
latency, and three hold buffers ride on the path.

Own checks on C1
----------------

- Flat timing over both levels, all four placements and the port paths
  (``make compact-flat-timing``): setup +32.0 ps at SS (port inputs;
  registers +76.8, partition pins +107.7), hold +19.0 ps at FF.
- Scan (``make compact-scan-shift``): every chain shifts; partition chains
  1,458, 1,458 and 102; top chains 0 to 7 of 1,730, chain 8 of 1,738,
  chain 9 of 519, the longest 8.0% above the mean of 1,609.7.
- Four-state reset run (``make compact-xcheck``): passes.
- SLVT share over all levels (``make compact-vt-share``): 4.0%.
- Idle power (``make compact-idle-power``): 2.7% (0.83 of 30.95 mW).
- Floorplan against the derivative's frozen records and feed points: pass.

The partition's hold of +9.1 ps at FF is its scan input into the first flop
of chain 0, a partition port path timed with sign-off's zero minimum input
delay; the released partition keeps +18.2 ps. It is met, and the top's flat
timing, in which that port is driven from the top's scan input, keeps
+19.0 ps.
