# pass-through flops of the end strips stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_pt_(west|east)[./]} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
