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
