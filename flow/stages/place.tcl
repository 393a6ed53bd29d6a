source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 2_place

flow::load 1_floorplan
set_dont_use $dont_use_cells
flow::block_file place 0
flow::hook place

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow $place_keep_repairs

# spare islands, where the block has them, join the chains with the rest
flow::block_file spares 0

flow::scan_stitch $scan_clocks $scan_max_length $scan_in_format $scan_out_format $scan_end_avoid
eliminate_dead_logic

# Every port that switches meets a buffer of its own, as sign-off asks.
# Outputs get a stronger one, since they drive the wires of the level above.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# A port's buffer joins the fence of the cells that it serves, if they
# share one that reaches the port's pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getGroup] ne "NULL" || ![string match *__buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set groups {}
    foreach pin [$buffer getITerms] {
      if {$pin eq $iterm || [$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [[$pin getNet] getITerms] {
        if {[$other getInst] ne $buffer} {
          lappend groups [[$other getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1 || $groups eq "NULL" || [$groups getRegion] eq "NULL"} {
      continue
    }
    set box [lindex [[$groups getRegion] getBoundaries] 0]
    set dx [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $pin_y, $pin_y - [$box yMax], 0)}]
    if {max($dx, $dy) <= [flow::dbu 10.0]} {
      $groups addInst $buffer
    }
  }
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}$::router_args(repair_design)
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Partial blockages steer global placement only. They are taken out before
# legalization, which would otherwise treat the taps under them as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# placement gate
global_connect
flow::check_endpoints
flow::check_macros $macro_orientations
flow::check_supplies [list $power_net $ground_net]
if {[catch {check_placement -verbose} message]} {
  flow::gate_miss "check_placement: $message"
}
flow::check_gate

estimate_parasitics -placement
flow::report_timing 2_place
flow::save 2_place

flow::route_setup
global_route -allow_congestion -verbose -congestion_report_file [flow::report_file 2_place.congestion.rpt]
