# pass-through flops stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_pt_stage[./]} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
