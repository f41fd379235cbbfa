# The 1 GHz grade of the top: the settings that differ from the 850 MHz
# grade's, each with its reason.

# scan
# The grade's top is laid out anew, so its chains are balanced: a segment of
# the spine's core flops runs behind each partition core chain, and chain 8
# keeps the rest. partition_chain_flops is the length of each partition core
# chain, which the scan shift check reads back.
set spine_scan_segments 1
set partition_chain_flops 2087

# drop estimate
# Each partition's power scales with the clock and the SRAM access rate.
set bank_power 0.047

# clock tree
# The 850 MHz grade's tree mixes RVT buffers above the spine's clock gates
# with LVT ones below them, so the gated branches move against the rest
# between corners. At 1.000 ns that spread cost the port paths both setup
# at SS and hold buffers at FF. Below the trunk the grade's tree is LVT
# alone, which keeps the gated branches as short as before.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}

# closure
# A stage between routing and finish swaps late cells to a faster threshold
# voltage of the same footprint, SLVT included, on the extracted layout.
set closure_setup_margin 25
set closure_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL* ICG*}
set closure_hold_floor 12
