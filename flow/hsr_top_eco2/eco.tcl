# join points, from named registers
set check_enable [eco::register u_regs/check_enable*]
set select_ctrl [eco::register {u_regs/select\[0\]*}]
set access_write [eco::register u_cfg_bridge/access_write*]
set write_bit [eco::register {u_cfg_bridge/access_wdata\[2\]*}]
set request_seen [eco::register u_cfg_bridge/u_request_sync.stage2*]
set acknowledge [eco::register {u_cfg_bridge/acknowledge$*}]
set read_bit [eco::register {u_cfg_bridge/core_rdata\[2\]*}]

# the core reset of check_enable's flop, after the scan-mode hold
set reset_net ""
foreach pin {SET_B RESET_B} {
  set iterm [$check_enable findITerm $pin]
  if {$iterm ne "NULL"} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  flow::fail "[$check_enable getName] has no asynchronous reset pin"
}

# access: the synchronized request less the acknowledge
set access [eco::gate_output [list [eco::q_net $request_seen] [eco::q_net $acknowledge]] {sky130_fd_sc_hd__and2b_*}]
if {$access eq ""} {
  flow::fail "no gate takes exactly the synchronized request and the acknowledge"
}

# The CTRL write term, inverted, where synthesis kept it: a gate that takes
# access, the held write flag and select[0] alone.
set write_term [eco::gate_output [list $access [eco::q_net $access_write] [eco::q_net $select_ctrl]] {sky130_fd_sc_hd__nand3_*}]

set write_low_data [eco::q_net [eco::register {u_cfg_bridge/access_wdata\[0\]*}]]
set write_sources [expr {$write_term eq "" ? [list $access [eco::q_net $access_write] [eco::q_net $select_ctrl]] : [list $write_term]}]
set islands [eco::islands]
lassign [[$check_enable findITerm D] getAvgXY] ok control_x control_y
lassign [[$read_bit findITerm D] getAvgXY] ok read_x read_y

# islands of the lock and of the read data, by the new wire they need
set lock_needs [dict create ff 1 mux2 1 nor2 1 o21ai 1 inv [expr {$write_term eq "" ? 3 : 2}]]
if {$write_term eq ""} {
  dict set lock_needs nand2 2
}
set best ""
foreach lock_island [eco::nearest_islands $islands $control_x $control_y $eco_island_choices $lock_needs] {
  set flop [lindex [dict get $islands $lock_island free ff] 0]
  set clock_net [[[$flop findITerm CLK] getNet] getName]
  if {![string match *_clk $clock_net] || [string match *cfg_clk $clock_net]} {
    continue
  }
  set read_islands [lsort -unique [concat $lock_island [eco::nearest_islands $islands $read_x $read_y $eco_island_choices {a21oi 1 inv 1}]]]
  foreach read_island $read_islands {
    if {$read_island eq $lock_island && [llength [dict get $islands $lock_island free inv]] < [dict get $lock_needs inv] + 1} {
      continue
    }
    lassign [dict get $islands $lock_island centre] lx ly
    lassign [dict get $islands $read_island centre] rx ry
    set length 0
    foreach net [concat $write_sources [list [eco::q_net $write_bit] $reset_net $write_low_data]] {
      set length [expr {$length + [eco::net_distance [eco::nearest_copy $net $lx $ly] $lx $ly]}]
    }
    set length [expr {$length + [eco::net_distance [eco::nearest_copy [eco::q_net $check_enable] $lx $ly] $lx $ly]}]
    set length [expr {$length + abs($control_x - $lx) + abs($control_y - $ly)}]
    set length [expr {$length + [eco::net_distance [eco::nearest_copy [eco::q_net $select_ctrl] $rx $ry] $rx $ry]}]
    set length [expr {$length + [eco::driver_distance [eco::pin_net $read_bit D] $rx $ry]}]
    set length [expr {$length + abs($read_x - $rx) + abs($read_y - $ry) + abs($lx - $rx) + abs($ly - $ry)}]
    puts "eco: islands $lock_island and $read_island, [format %.0f [expr {$length / 1000.0}]] um of new wire estimated"
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $lock_island $read_island]
    }
  }
}
if {$best eq ""} {
  flow::fail "no island near check_enable holds the cells of the lock"
}
lassign $best length lock_island read_island
puts "eco: lock on island $lock_island, read data on island $read_island"
lassign [dict get $islands $lock_island centre] lx ly
lassign [dict get $islands $read_island centre] rx ry

# LOCK on a spare flop, reset with check_enable
set lock_flop [eco::take islands $lock_island ff]
set lock [eco::q_net $lock_flop]
eco::connect [$lock_flop findITerm RESET_B] $reset_net

# rebuilt write term where synthesis folded it
if {$write_term eq ""} {
  set both [eco::take islands $lock_island nand2]
  set both_net [eco::new_net eco_access_write_n]
  eco::connect [$both findITerm A] [eco::nearest_copy $access $lx $ly]
  eco::connect [$both findITerm B] [eco::nearest_copy [eco::q_net $access_write] $lx $ly]
  eco::connect [$both findITerm Y] $both_net
  set both_inverter [eco::take islands $lock_island inv]
  set both_true [eco::new_net eco_access_write]
  eco::connect [$both_inverter findITerm A] $both_net
  eco::connect [$both_inverter findITerm Y] $both_true
  set write_gate [eco::take islands $lock_island nand2]
  set write_term [eco::new_net eco_write_ctrl_n]
  eco::connect [$write_gate findITerm A] $both_true
  eco::connect [$write_gate findITerm B] [eco::nearest_copy [eco::q_net $select_ctrl] $lx $ly]
  eco::connect [$write_gate findITerm Y] $write_term
} else {
  set write_term [eco::nearest_copy $write_term $lx $ly]
}

# next LOCK = LOCK | write & bit 2
set bit_inverter [eco::take islands $lock_island inv]
set bit_low [eco::new_net eco_write_bit_n]
eco::connect [$bit_inverter findITerm A] [eco::nearest_copy [eco::q_net $write_bit] $lx $ly]
eco::connect [$bit_inverter findITerm Y] $bit_low
set lock_inverter [eco::take islands $lock_island inv]
set lock_low [eco::new_net eco_lock_n]
eco::connect [$lock_inverter findITerm A] $lock
eco::connect [$lock_inverter findITerm Y] $lock_low
set lock_gate [eco::take islands $lock_island o21ai]
set lock_next [eco::new_net eco_lock_next]
eco::connect [$lock_gate findITerm A1] $write_term
eco::connect [$lock_gate findITerm A2] $bit_low
eco::connect [$lock_gate findITerm B1] $lock_low
eco::connect [$lock_gate findITerm Y] $lock_next
eco::connect [$lock_flop findITerm D] $lock_next

# check_enable takes access_wdata[0] on a CTRL write while LOCK is low and
# holds its Q otherwise, in a spare mux2 at its D whose select is the write
# term gated by LOCK. The small gate that synthesis left for its next state
# could not drive the wire to an island within the slew limit (0.53 to
# 0.62 ns at ss, runs eco2-so-2 and eco2-try-3), and is left without a load.
set unlocked [eco::take islands $lock_island nor2]
set unlocked_write [eco::new_net eco_write_unlocked]
eco::connect [$unlocked findITerm A] $write_term
eco::connect [$unlocked findITerm B] $lock
eco::connect [$unlocked findITerm Y] $unlocked_write
set hold [eco::take islands $lock_island mux2]
set enable_next [eco::new_net eco_check_enable_next]
eco::connect [$hold findITerm A0] [eco::nearest_copy [eco::q_net $check_enable] $lx $ly]
eco::connect [$hold findITerm A1] [eco::nearest_copy $write_low_data $lx $ly]
eco::connect [$hold findITerm S] $unlocked_write
eco::connect [$hold findITerm X] $enable_next
eco::connect [$check_enable findITerm D] $enable_next

# read data bit 2 gains select[CTRL] & LOCK ahead of core_rdata[2]
set read_gate [eco::take islands $read_island a21oi]
set read_low [eco::new_net eco_read_bit_n]
eco::connect [$read_gate findITerm A1] [eco::nearest_copy [eco::q_net $select_ctrl] $rx $ry]
eco::connect [$read_gate findITerm A2] $lock
eco::connect [$read_gate findITerm B1] [eco::pin_net $read_bit D]
eco::connect [$read_gate findITerm Y] $read_low
set read_inverter [eco::take islands $read_island inv]
set read_next [eco::new_net eco_read_bit_next]
eco::connect [$read_inverter findITerm A] $read_low
eco::connect [$read_inverter findITerm Y] $read_next
eco::connect [$read_bit findITerm D] $read_next
