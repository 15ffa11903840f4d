# Layout settings of the compact derivative, where they differ from the release's

# Floorplan
# 222 rows as before in 3,743 sites (202.122 um), the widest outline in which release 1.1's
# scan netlist starts at 63% utilization. Five lanes of 35 um leave a centre column of 27.122 um.
set core_sites 3743
set lane_width 35.0

# Power grid
# Two cuts at every level of the macros' stacks. The M9 straps alternate between the rails and
# follow the row segments beside the macro pairs (flow/compact/grid.tcl): each rail's straps
# at most 10.8 um apart, neighbours at least 4.1 um apart, and 0.1 um inside a segment.
set macro_stack_excluded_vias {M6_M5}
set strap_max_spacing 10.8
set strap_min_spacing 4.1
set strap_edge_clearance 0.1

# Placement
set place_density 0.72

# Accumulator rows
# A row of a 35 um lane holds 24 flops, too few for the 31 digits of a bit, so each digit bit
# of the accumulator takes two rows, even digits in the upper one. The low product register
# spans the whole lane in one row a bit.
set accumulator_rows_per_bit 2

# Spare cells, placed after global placement
# Four groups in each lane (two in the rows under the macros, one in the rows beside each
# macro of the pair) and four in the centre column, with ring clock flops by the ring logic.
set spare_group_cells {
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  ICGx1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 4
}
set spare_ring_flops 4
set spare_tie_cell TIELOx1_ASAP7_75t_L

# Floorplan check targets
set utilization_min 63.0
set utilization_max 65.0
set aspect_target ""
set core_area_max 12130.0
set spare_reach 20.0
set spare_min_flops 15
set spare_min_gates 40
