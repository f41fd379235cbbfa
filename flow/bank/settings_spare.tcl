# The spare-cell base of the partition: the 850 MHz grade's settings with
# spare cells for later metal-only changes. The outline, memory columns and
# pins are the released ones.

# spare cells
# Clusters on a grid of at most 18 um over the standard-cell area, out of
# the memory halos and the pin band, each with the mix below and one tie
# cell. The pitch and mix are derived in the plan, section Spare cells. A
# grid point with less than a fifth of its window in cells gets no cluster.
set spare_prefix spare_
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 2
  OR2x2_ASAP7_75t_R 2
  XOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 1
}
set spare_pitch 18.0
set spare_macro_clearance 3.0
set spare_min_cell_share 0.2
set spare_regions {{1.0 1.0 109.5 142.9}}

# metal-only changes
# A change routes on M2 to M4, below the layers that it holds.
set metal_eco_top_layer M4
