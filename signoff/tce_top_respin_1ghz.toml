# the 1 GHz grade of the top with the respin's mend of the fire arbiter's credit, laid out anew without the clearing writes, with four partitions of the same mend
include = ["signoff/tce_top_1ghz.limits.toml", "signoff/tce_top_power.toml"]
design = "designs/tce_top_respin_1ghz.json"

[files]
synth = "build/tce_top_respin_1ghz/synth/tce_top.v"
def = "build/tce_top_respin_1ghz/finish/tce_top.def"
gds = "build/tce_top_respin_1ghz/finish/tce_top.gds"

[[macro]]
name = "tce_bank"
lef = "build/tce_bank_respin_1ghz/abstract/tce_bank.lef"
gds = "build/tce_bank_respin_1ghz/finish/tce_bank.gds"
lib = { slow = "build/tce_bank_respin_1ghz/abstract/tce_bank_SS.lib", fast = "build/tce_bank_respin_1ghz/abstract/tce_bank_FF.lib", typical = "build/tce_bank_respin_1ghz/abstract/tce_bank_TT.lib" }
report = "build/signoff/tce_bank_respin_1ghz/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/respin_1ghz/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/respin_1ghz/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tce_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tce_top_1ghz.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement, and the RTL ties the spine's scan_out low; mission mode holds scan_en and test_mode low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_bank0.rst_n", "u_bank1.rst_n", "u_bank2.rst_n", "u_bank3.rst_n", "u_bank0.ring_rst_n", "u_bank1.ring_rst_n", "u_bank2.ring_rst_n", "u_bank3.ring_rst_n"]
modes = ["func"]
reason = "each partition releases the pin resets through reset synchronizers of its own, which the partition's own crossing check holds to the reset scheme"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spine.g_port_gate*", "u_spine.g_port*"]
modes = ["func"]
reason = "the pin reset gates each port's ready, so that no request transfers in the cycle in which reset arrives; the port register, its valid, ready and clock gate are then cleared by the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the pin resets are asserted asynchronously and released through the spine's two-stage reset synchronizer of their clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_registers.core_ready", "u_spine.u_ring_node.request", "u_spine.u_ring_node.acknowledge", "u_spine.u_core_reset.second_stage_n", "u_spine.u_ring_reset.second_stage_n"]
reason = "core ready, the ring access request and acknowledge, and each domain's reset into the other half of the crossing pass tce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.frame_address", "u_spine.u_ring_node.frame_header"]
to = ["u_spine.u_ring_node.response"]
reason = "address and write flag are held while the request is high, and the core side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.response"]
to = ["u_spine.u_ring_node.frame_data", "u_spine.u_ring_node.frame_header"]
reason = "read data and status are held while the acknowledge is high, and the ring side loads them only after the synchronized acknowledge"

[[goal]]
figure = "bench_random_updates_per_cycle"   # random run, uniform increments on saturated ports
min = 1.68
