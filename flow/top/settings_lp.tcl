# The low-power build of the top: the settings that differ from the 850 MHz
# grade's, each with its reason. The die, partition places, bands, channel
# and pin orders are the released ones.

# scan
# The build's top is laid out anew, so its chains are balanced as the 1 GHz
# grade's are: a segment of the spine's core flops runs behind each
# partition core chain, and chain 8 keeps the rest. partition_chain_flops is
# the length of each core chain of the build's partition, which the scan
# shift check reads back.
set spine_scan_segments 1
set partition_chain_flops 2087
