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

# Where a via stack joins a met1 rail to a met4 strap, its met3 landing
# blocks a horizontal track, and in every strap's column these add up to a
# bottleneck for all wires that cross it. In the boxes below the stacks
# stop at met2, a met2 strap under each met4 strap joins the rails, and the
# stacks are kept whole only on the rails at the boxes' edges, which feed
# the met2 straps.
set met2 [[ord::get_db_tech] findLayer met2]

proc stacks_to_met2 {box keep_low keep_high} {
  lassign [lmap value $box {flow::dbu $value}] x1 y1 x2 y2
  set low [expr {$keep_low ? $y1 + [flow::dbu [expr {2 * $::row_height + 0.5}]] : $y1}]
  set high [expr {$keep_high ? $y2 - [flow::dbu [expr {2 * $::row_height + 0.5}]] : $y2}]
  set removed 0
  set added 0
  foreach net_name [list $::power_net $::ground_net] {
    foreach swire [[$::block findNet $net_name] getSWires] {
      set straps {}
      foreach sbox [$swire getWires] {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < $x1 || $x > $x2} {
          continue
        }
        if {[$sbox isVia]} {
          if {[$sbox getTechVia] ne "NULL"} {
            set bottom [[[$sbox getTechVia] getBottomLayer] getName]
          } else {
            set bottom [[[$sbox getBlockVia] getBottomLayer] getName]
          }
          if {$bottom in {met2 met3} && $y > $low && $y < $high} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
        } elseif {[[$sbox getTechLayer] getName] eq "met4" && [$sbox getDY] > [$sbox getDX] \
            && [$sbox yMin] < $high && [$sbox yMax] > $low} {
          lappend straps [list [$sbox xMin] [$sbox xMax] [expr {max([$sbox yMin], $y1)}] [expr {min([$sbox yMax], $y2)}]]
        } elseif {[[$sbox getTechLayer] getName] eq "met3" && $y > $low && $y < $high} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
      foreach strap $straps {
        lassign $strap left right bottom top
        odb::dbSBox_create $swire $::met2 $left $bottom $right $top STRIPE
        incr added
      }
    }
  }
  puts [format "pdn: stacks stop at met2 in %s, %d shapes removed and %d met2 straps" $box $removed $added]
  if {$removed == 0 || $added == 0} {
    flow::fail "the grid in $box was not changed"
  }
}

# The pass-through band of the end strips keeps all of its met3 for the
# bus, and its met2 straps reach the first rails above it.
set band_strap_bottom [expr {$band_bottom - 0.24}]
set band_strap_top [expr {$band_top + 2 * $row_height + 0.24}]
stacks_to_met2 [list $edge_x $band_strap_bottom $part_x0 $band_strap_top] 0 1
stacks_to_met2 [list $row_east $band_strap_bottom $core_x1 $band_strap_top] 0 1

# The strips above and below the SRAM row carry the broadcast and the link
# across the die.
stacks_to_met2 [list $edge_x [expr {$part_top - 0.24}] $core_x1 [expr {$sram_bottom + 0.24}]] 1 1
stacks_to_met2 [list $edge_x [expr {$sram_top + 1.0}] $core_x1 [expr {$core_y1 + 0.24}]] 1 1
