source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start picture

set stage [flow::env FLOW_PICTURE_STAGE]
flow::read_kit {}
read_def [flow::results $stage.def]

# the display controls need a window, so the grid is taken out of this
# throwaway copy to show the cells under it
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
# one for a page and a small one for a table
save_image -width 1600 [flow::results $stage.png]
save_image -width 600 [flow::results $stage.small.png]
