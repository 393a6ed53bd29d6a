# supply nets
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# core grid of rails, met4 and met5 straps
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The partitions' met4 straps and the SRAMs' met4 ring sides are joined
# from the met5 straps that cross them.
define_pdn_grid -name partitions -voltage_domains Core -macro -cells hsr_part \
  -grid_over_boundary -halo 2.0
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_cell \
  -grid_over_boundary -halo 2.0
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# Inside the pass-through band of the end strips the via stacks stop at met2,
# because their met3 landings would block the tracks that the bus runs on. A
# met2 strap under each met4 strap there joins the band's rails and reaches
# the full stacks at the first rails of both nets above the band.
set strip_spans [list [list $edge_x $part_x0] [list $row_east $core_x1]]
set band_high [flow::dbu $band_top]
set strap_bottom [flow::dbu [expr {$band_bottom - 0.24}]]
set strap_top [flow::dbu [expr {$band_top + 2 * $row_height + 0.24}]]
set met2 [[ord::get_db_tech] findLayer met2]

proc in_strip {x} {
  foreach span $::strip_spans {
    lassign $span left right
    if {$x > [flow::dbu $left] && $x < [flow::dbu $right]} {
      return 1
    }
  }
  return 0
}

set removed 0
set added 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![in_strip $x]} {
        continue
      }
      if {[$sbox isVia]} {
        if {[$sbox getTechVia] ne "NULL"} {
          set bottom [[[$sbox getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
        }
        if {$bottom in {met2 met3} && $y < $band_high} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      } elseif {[[$sbox getTechLayer] getName] eq "met4" && [$sbox getDY] > [$sbox getDX] && [$sbox yMin] < $band_high} {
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
puts "pdn: the end strips' band has $removed shapes removed and $added met2 straps"
if {$removed == 0 || $added == 0} {
  flow::fail "the band grid of the end strips was not changed"
}
