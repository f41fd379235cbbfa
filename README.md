# Esashi-TCE

Esashi-TCE is the triggered-operation counter engine of an HPC handler NIC.
Handler cores update 2,048 event counters of 40 bits through four request
ports. Each counter owns a list of triggered operations sorted by threshold,
and when an update makes the count reach the head threshold the engine sends
that entry's action to the command engine through one of two fire ports,
exactly once. The design is built in ASAP7 at 850 MHz as a spine top level
(tce_top) that places one hardened bank partition (tce_bank) four times, two
in R0 west of the spine and two mirrored east of it, with 24 SRAMs in all.

![tce_top layout](doc/images/tce_top_small.png)

## Targets and results

Figures are from the sign-off runs of commit e046975 (runs B5 and T3 in
runs/README.rst, recorded in runs/signoff.csv) and the project's own checks
on the same layouts.

| target | limit | tce_bank | tce_top | source |
|---|---|---|---|---|
| core clock | 1.176 ns (850 MHz) | met | met | sign-off slack |
| setup slack, SS with 5% OCV and 35 ps | >= 0 | +112.5 ps | +79.9 ps | sign-off slack |
| hold slack, SS and FF | >= 0 | +9.1 ps (FF) | +18.6 ps (FF) | sign-off slack |
| flat timing, registers and partition pins | >= 0 | | setup +119.1 ps, hold +18.1 ps (FF) | make top-flat-timing |
| sustained workload | >= 1,700 per us | 1,700.68 | 1,700.68 | bench, +test=workload |
| fetch-and-add latency | <= 12 cycles | 10 | 10 | bench, +test=latency |
| idle standard-cell power | <= 15% of workload | | 2.7% (0.84 of 30.87 mW) | make idle-power |
| static IR drop per rail | 3%, split 1.0% / 2.0% | 0.51% | 0.94% | sign-off ir |
| SLVT share | <= 35% | | 4.0% | make vt-share (all levels) |
| starting utilization | 53% | 53.2% | | floorplan stage |
| plain channel between partitions | <= 10 um | | 5.13 um | make top-check-floorplan |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | sign-off |
| cells as placed | about 22,000 / 103,000 | 16,263 | 85,033 all levels | sign-off placement |
| coverage, lines and branches | >= 90% | 96.2%, 95.5% | 96.8%, 96.2% | sign-off coverage |
| mutants, all and control | >= 85%, 70% | 90%, 75% | 90%, 90% | sign-off mutants |


## Status

Both levels give SIGNOFF PASS (tce_bank 27 checks passed, tce_top 29,
commit e046975), and the own checks pass: flat timing over both levels with
all four partitions and their parasitics, the four-state reset run, scan
shift through all 13 chains, SLVT share, idle power and the floorplan rules.
signoff/pending lists nothing.

RTL freeze is declared at commit e046975. The frozen outlines are the
partition's 102.384 x 143.910 um and the die's 228.960 x 315.900 um, with
the pin orders of flow/bank/pins.tcl and flow/top/pins.tcl (the plan,
section Floorplan).

Open points and weaknesses, none of them failing a check:

- The design is smaller than planned: 16,263 cells a partition and 85,033 in
  all, against about 22,000 and 103,000. HAZARD_DEPTH is 8, the smallest
  accepted depth, because deeper windows only add entries that no traffic
  can fill (runs/bank_02_window_depth.rst).
- Hold at FF inside the partition is +9.1 ps alone. Flat timing reads it
  +18.1 ps over registers and +19.9 ps across the partition pins, but port
  paths in the flat view read -11.7 ps at FF, because the ports' reference
  pin falls on a partition flop there. The top's own sign-off, which judges
  the port budgets, passes them.
- The random-traffic rate is 1.57 updates a cycle against the queue model's
  1.71; a bank loses its slot when its chosen port is taken by another bank
  in the same cycle. No target applies.
- Mutants that survive in the final draws (sign-off mutants, runs B5 and T3):
  at the top the slot arbiter's per-port pointers, whose effect (the order in
  which one port's posted increments enter different banks) the
  specification leaves free, a SEC-DED column constant, a list-manager state
  constant and a clock-gate enable term; at the partition the window's
  pending count, the ring reset into a core-side synchronizer, two 16-bit
  event counters' saturation (65,536 events), the ring node's acknowledge
  term, two list-manager terms and a clock-gate enable term. The SRAM
  chip-enable gate of scan shift is tested on the placed netlists only,
  where the scan shift counts the accesses of the SRAM models. The RTL has
  no chains, and the reset that must follow test mode sweeps the memories.
- The ring nodes are not clock gated. The drop figures rest on the SRAMs'
  estimated 2.5 mW each, and every path through an SRAM rests on its
  typical-only timing view, so those figures are estimates.
- The Murphi models leave out error outcomes, SRAM port conflicts, window
  capacity, multi-cycle walks, resets and the ring (doc/model_checking.rst).


## Use

The checks of every landing, as CI runs them:

    make ci

The full build of both levels from RTL to GDS, the sign-off command on each
level and the project's own checks:

    make signoff

Other targets: `make views` (hand-off views of both levels in build/handoff),
`make model` (the Murphi protocol models, outside CI), `make window-peak`
(the peak number of valid hazard-window entries in the workload and random
runs), `make bank-place`, `make top-place` and the other stages of
flow/bank.mk and flow/top.mk.

The project needs the sign-off command `signoff`, which alone decides what is
signed off, and the synthesis, place-and-route, simulation and equivalence
tools named in tools/README.rst, with OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts. `make model` also needs the Debian
package rumur. build/ may be a link to a cache folder; every result is
rebuilt from committed files.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench, SRAM models with fault injection, kit cell models for own runs |
| model/ | Python reference model with its self-test, Murphi models |
| doc/ | plan, interface specification, design review, model checking, integration notes |
| flow/ | constraints by mode, the layout stages of both levels, own layout checks |
| tools/ | tool make includes, synthesis script and equivalence job |
| signoff/ | sign-off configurations, locked limits, pending items |
| tests/ | own checks (four-state run, scan shift) and their bad cases |
| scripts/ | SLVT share and idle power |
| runs/ | run table and records |
