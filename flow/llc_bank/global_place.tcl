source flow/common/scan_stitch.tcl

# The soft and partial blockages only steer global placement, and a DEF
# reader takes no blockage with two such properties, so they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The registers that registers.tcl held beside the quadrants may move again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
