# The spare-cell base of the top: the 850 MHz grade's settings with spare
# cells for later metal-only changes. The die, partition places, bands,
# channel and pin orders are the released ones.

# scan
# The base's top is laid out anew, so its chains are balanced as the 1 GHz
# grade's are: a segment of the spine's core flops runs behind each
# partition core chain, and chain 8 keeps the rest. partition_chain_flops is
# the length of each core chain of the partition, which the scan shift check
# reads back.
set spine_scan_segments 1
set partition_chain_flops 2087

# spare cells
# Clusters with the partition's mix along the spine column, out of the
# partitions' halos, the middle channel and the pin bands north and south.
# The column is 24 um wide, so it takes one cluster across.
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
set spare_pitch 22.2
set spare_macro_clearance 1.5
set spare_min_cell_share 0.1
set spare_regions {{113.8 12.0 135.9 303.7}}
set spare_keepouts {{113.8 153.5 135.9 161.0}}

# metal-only changes
# A change routes on M2 to M4, below the layers that it holds.
set metal_eco_top_layer M4
