set db [ord::get_db]
set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# abstracts
set part_master [$db findMaster hsr_part]
set sram_master [$db findMaster $sram_cell]
if {$part_master eq "NULL" || $sram_master eq "NULL"} {
  flow::fail "the partition or SRAM abstract is not loaded"
}
set part_width [flow::um [$part_master getWidth]]
set part_height [flow::um [$part_master getHeight]]
set sram_width [flow::um [$sram_master getWidth]]
set sram_height [flow::um [$sram_master getHeight]]

# strips and margins in um
# Partition corners sit on multiples of 0.92 um in x and 2.72 um in y, so
# that their pins fall on the top's met2, met3 and met4 tracks.
set site_width 0.46
set row_height 2.72
set edge_x 5.52
set edge_y 5.44
set channel_max 30.0
# the strips, the SRAM row's least gap and the merger's fences, unless the
# block's setup sets its own
foreach {name value} {west_strip 100.0 east_strip 130.0 middle_strip 200.0 north_strip 130.0
    sram_gap_min 60.0 output_strip 120.0 fifo_width 390.0 fifo_height 90.0} {
  if {![info exists $name]} {
    set $name $value
  }
}

# partition row along the south edge
set part_x0 [snap_up [expr {$edge_x + $west_strip}] 0.92]
set part_y0 $edge_y
set part_pitch [snap_up [expr {$part_width + 20.0}] 0.92]
set channel [expr {$part_pitch - $part_width}]
if {$channel > $channel_max} {
  flow::fail "channel of $channel um between partitions is over $channel_max um"
}
set part_top [expr {$part_y0 + $part_height}]
set row_east [expr {$part_x0 + 3 * $part_pitch + $part_width}]

# The core is as wide as the partition row with its end strips, or as the
# SRAM row with its least gaps if that is wider.
set core_x1 [snap_up [expr {max($row_east + $east_strip, \
  $edge_x + 4 * ($sram_width + $sram_gap_min))}] $site_width]

# SRAM row spread evenly over the core
# The macros' top edges lie 0.8 um above a multiple of 6.9 um, an offset at
# which this SRAM's pins route.
set sram_gap [expr {($core_x1 - $edge_x) / 4.0 - $sram_width}]
set sram_bottom_min [expr {$part_top + $middle_strip}]
set sram_top [expr {[snap_up [expr {$sram_bottom_min + $sram_height - 0.8}] 6.9] + 0.8}]
set sram_bottom [expr {$sram_top - $sram_height}]

# core and die
set core_y1 [expr {$edge_y + [snap_up [expr {$sram_top + $north_strip - $edge_y}] $row_height]}]
set die_width [expr {$core_x1 + $edge_x}]
set die_height [expr {$core_y1 + $edge_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $edge_y $core_x1 $core_y1]
source $flow::platform/make_tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, partitions at %.2f um pitch (channel %.2f um), SRAM row %.2f to %.2f um (gap %.2f um)" \
  $die_width $die_height $part_pitch $channel $sram_bottom $sram_top $sram_gap]

flow::block_file macro_placement

# channels between partitions hold no cells
for {set index 0} {$index < 3} {incr index} {
  set x1 [expr {$part_x0 + $index * $part_pitch + $part_width}]
  create_blockage -region [list $x1 $part_y0 [expr {$x1 + $channel}] $part_top]
}

# The SRAM row's gaps carry the address buses and the wires between the
# strips. Soft blockages keep the global placer out of them, which would
# otherwise fill them and overflow their mouths.
set sram_row_x [list $edge_x]
for {set index 0} {$index < 4} {incr index} {
  set box [[find_instance "u_store?u_sram$index?u_macro"] getBBox]
  lappend sram_row_x [flow::um [$box xMin]] [flow::um [$box xMax]]
}
lappend sram_row_x $core_x1
foreach {x1 x2} $sram_row_x {
  create_blockage -soft -region [list $x1 $sram_bottom $x2 $sram_top]
}

# taps, with rows kept 2 um clear of the macros and none left in the channels
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2 -row_min_width [expr {$channel + 1}]

flow::block_file regions
