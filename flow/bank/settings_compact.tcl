# The compact derivative of the partition: the settings that differ from the
# 850 MHz grade's, each with its reason. The constraints are the grade's own.

# floorplan
# A hazard window of 8 entries gives back the area of 12 entries. The height,
# the memory columns on the west edge and every pin's height and order on the
# spine-facing east edge stay; only the width changes, to the multiple of the
# 0.432 um site that starts the placement nearest 53% utilization.
set bank_width 102.384
