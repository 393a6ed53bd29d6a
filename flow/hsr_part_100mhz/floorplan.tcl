# core of 1066 sites by 150 rows, unless the block's setup gives its own
# size, margins of 12 sites and 2 rows
if {![info exists core_sites]} {
  set core_sites 1066
}
if {![info exists core_rows]} {
  set core_rows 150
}
set site_width 0.46
set row_height 2.72
set core_left [expr {12 * $site_width}]
set core_bottom [expr {2 * $row_height}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_right [expr {$core_right + 12 * $site_width}]
set die_top [expr {$core_top + 2 * $row_height}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $flow::platform/make_tracks.tcl

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pass-through band along the south side
set band_bottom $core_bottom
set band_top [expr {$core_bottom + $pt_band_rows * $row_height}]
set pt_tracks {}
foreach y [flow::edge_tracks met3 west] {
  if {$y >= [flow::dbu [expr {$band_bottom + 1.0}]] && [llength $pt_tracks] < [llength [flow::bus_ports pt_in]]} {
    lappend pt_tracks $y
  }
}

# Each pass-through flop goes in the middle of the band, in the row of its
# own bit's pins, so that every bit runs straight along its met3 track. A
# row holds up to four flops, side by side between the taps and spaced for
# the wider scan twin, about 50 um centred on the band. They are fixed at
# placement, because the grid generator would cut the rails around fixed
# cells.
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set row_width 50.0
set start [flow::dbu [expr {$core_left + round((($core_right - $core_left - $row_width) / 2) / $site_width) * $site_width}]]
foreach port [flow::bus_ports pt_in] y $pt_tracks {
  set flop ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq "" || ![regexp {^u_pt_stage[./]} [$flop getName]]} {
    flow::fail "$port does not load a flop of u_pt_stage"
  }
  set width [[[ord::get_db] findMaster [flow::scan_twin [[$flop getMaster] getName]]] getWidth]
  set row [lindex [$block getRows] [expr {($y - [flow::dbu $core_bottom]) / [flow::dbu $row_height]}]]
  lassign [$row getOrigin] - row_y
  if {![info exists cursor($row_y)]} {
    set cursor($row_y) $start
  }
  set x $cursor($row_y)
  foreach tap [lsort -integer -index 0 [dict get $taps $row_y]] {
    lassign $tap tap_left tap_right
    if {$x < $tap_right && $x + $width > $tap_left} {
      set x $tap_right
    }
  }
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y
  $flop setPlacementStatus PLACED
  set cursor($row_y) [expr {$x + $width}]
}

# The band keeps a quarter of its area for cells, so that met1 and met3 stay
# mostly free for the bus while repair buffers still fit.
create_blockage -region [list $core_left $band_bottom $core_right $band_top] -max_density 25
