source [file join [file dirname [info script]] .. hsr_top pdn.tcl]

# The met2 straps above the SRAM row start 1.0 um over the macros' top edge.
# In this floorplan that is 0.1 um above the via landings on the next rail
# down, closer than met2 spacing allows, so each such strap is taken down
# onto the via of its own net below it.
set strap_bottom [flow::dbu [expr {$sram_top + 1.0}]]
set reach [flow::dbu 0.5]
set lowered 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      } elseif {[[$sbox getTechLayer] getName] eq "met2" && [$sbox yMin] == $strap_bottom} {
        lappend straps $sbox
      }
    }
    foreach sbox $straps {
      set target ""
      foreach via $vias {
        lassign $via x y
        if {$x > [$sbox xMin] && $x < [$sbox xMax] && $y < $strap_bottom && $y >= $strap_bottom - $reach} {
          set target $y
        }
      }
      if {$target ne ""} {
        lassign [list [$sbox xMin] [$sbox xMax] [$sbox yMax]] left right top
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $met2 $left $target $right $top STRIPE
        incr lowered
      }
    }
  }
}
puts "pdn: $lowered met2 straps above the SRAM row taken down onto the rail below"
