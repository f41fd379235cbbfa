# the respin of the partition: the RTL of the clearing writes with the respin's fixes, laid out anew with spare cells in the released outline
include = "signoff/tce_bank.limits.toml"
design = "designs/tce_bank_respin.json"

[files]
synth = "build/tce_bank_respin/synth/tce_bank.v"
def = "build/tce_bank_respin/finish/tce_bank.def"
gds = "build/tce_bank_respin/finish/tce_bank.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/respin/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/respin/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tce_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tce_bank.sdc"]

# partition port budgets, from the latency stage plan
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement, and the RTL ties scan_out low; mission mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the pin resets are asserted asynchronously and released through the two-stage reset synchronizer of their clock"

[[crossing]]
scheme = "synchroniser"
from = ["init_done", "u_ring_node.request", "u_ring_node.acknowledge", "u_core_reset.second_stage_n", "u_ring_reset.second_stage_n"]
reason = "core ready, the ring access request and acknowledge, and each domain's reset into the other half of the crossing pass tce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_address", "u_ring_node.frame_header"]
to = ["u_ring_node.response", "u_registers.*"]
reason = "address and write flag are held while the request is high, and the core side loads the response and clears an event counter only after the synchronized request; a ring reset leaves both as they are"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response"]
to = ["u_ring_node.frame_data", "u_ring_node.frame_header"]
reason = "read data and status are held while the acknowledge is high, and the ring side loads them only after the synchronized acknowledge"
