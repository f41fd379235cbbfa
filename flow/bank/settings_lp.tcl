# The low-power build of the partition: the settings that differ from the
# 850 MHz grade's, each with its reason. The outline, memory columns and
# pins are the released ones.
