# The low-power build of the partition: the settings that differ from the
# 850 MHz grade's, each with its reason. The outline, memory columns and
# pins are the released ones.

# scan
# Chains are stitched by location as released, with each register gate's
# flops kept together. Stitched by location alone, 2,520 of the shift hops
# ran between two gates' subtrees, and most of them took a hold buffer.
set scan_group_by_clock_gate 1
