# Spare cells used by ECO 2, each with the function that it takes on
# Read by the ECO's edit stage and by the floorplan check, which exempts these cells from the
# tie rule and leaves them out of each column's spare count and reach.
set spares_used {
  spare_lane1_under_west_INVx1_0    delivered
  spare_lane1_under_west_NAND2x1_0  product_n
  spare_lane0_under_east_NAND2x1_0  enables_1_0
  spare_lane0_under_east_NAND2x1_1  enables_3_2
  spare_lane0_under_east_NOR2x1_0   enables_3_0_clear
  spare_lane0_under_east_OAI22x1_0  enables_any
  spare_lane0_under_east_AO22x1_0   update_any
}
