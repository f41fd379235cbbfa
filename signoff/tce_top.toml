include = ["signoff/tce_top.limits.toml", "signoff/tce_top_power.toml"]
design = "design.json"

[files]
synth = "build/tce_top/synth/tce_top.v"
def = "build/tce_top/finish/tce_top.def"
gds = "build/tce_top/finish/tce_top.gds"

[[macro]]
name = "tce_bank"
lef = "build/tce_bank/abstract/tce_bank.lef"
gds = "build/tce_bank/finish/tce_bank.gds"
lib = { slow = "build/tce_bank/abstract/tce_bank_SS.lib", fast = "build/tce_bank/abstract/tce_bank_FF.lib", typical = "build/tce_bank/abstract/tce_bank_TT.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/tce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tce_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement, and the RTL ties the spine's scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the pin resets are asserted asynchronously and released through the two-stage reset synchronizer of their clock"
