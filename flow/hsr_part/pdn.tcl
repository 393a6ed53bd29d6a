add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# met1 rails, met4 straps that are also the block's supply pins
set_voltage_domain -name Core -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains Core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -spacing 18.64 -offset 10.12
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Inside the band the via stacks stop at met2, because their met3 landings
# would block about half of the met3 tracks that the bus needs. A met2
# strap under each met4 strap joins the band's rails and reaches the full
# stacks at the first rails above the band.
set block [ord::get_db_block]
set band_high [flow::dbu $band_top]
set strap_top [flow::dbu [expr {$band_top + $row_height + 0.24}]]
set strap_bottom [flow::dbu [expr {$band_bottom - 0.24}]]
set met2 [[ord::get_db_tech] findLayer met2]
set removed 0
set added 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[$sbox getTechVia] ne "NULL"} {
          set bottom [[[$sbox getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
        }
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$bottom in {met2 met3} && $y < $band_high} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      } elseif {[[$sbox getTechLayer] getName] eq "met4" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      } elseif {[[$sbox getTechLayer] getName] eq "met3" && [$sbox yMax] < $band_high} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
    foreach strap $straps {
      lassign $strap left right
      odb::dbSBox_create $swire $met2 $left $strap_bottom $right $strap_top STRIPE
      incr added
    }
  }
}
puts "flow: band grid has $removed shapes removed and $added met2 straps"
if {$removed == 0 || $added == 0} {
  flow::fail "the band's grid was not changed"
}
