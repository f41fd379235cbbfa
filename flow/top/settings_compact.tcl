# The compact derivative of the top: the settings that differ from the
# 850 MHz grade's, each with its reason. The die follows from the
# partitions' narrower outline in flow/top/floorplan.tcl, with the spine
# column, the bands, the channel and the pin orders as released.

# scan
# The derivative's top is laid out anew, so its chains are balanced as the
# 1 GHz grade's are: a segment of the spine's core flops runs behind each
# partition core chain, and chain 8 keeps the rest. partition_chain_flops is
# the length of each core chain of the derivative's partition (1,458 flops,
# 629 fewer than at a depth of 20), which the scan shift check reads back.
set spine_scan_segments 1
set partition_chain_flops 1458
