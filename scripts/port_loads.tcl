# Top-side load of each partition output in each instance: the wire and
# pin capacitance of the top net that the output drives, from the top's
# extraction at ss, less the partition's own pin. Prints the heaviest bit
# of each output group in each instance.

proc loads_error {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {PDK_ROOT LOADS_TOP_NETLIST LOADS_TOP_SPEF LOADS_PART_VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    loads_error "environment variable $name is not set"
  }
}
foreach name {LOADS_TOP_NETLIST LOADS_TOP_SPEF LOADS_PART_VIEW} {
  if {![file readable $::env($name)]} {
    loads_error "$name: $::env($name) is missing"
  }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $::env(LOADS_PART_VIEW)
read_verilog $::env(LOADS_TOP_NETLIST)
link_design hsr_top
read_spef $::env(LOADS_TOP_SPEF)

set scene [sta::cmd_scene]
set groups {dr_valid dr_data pt_out scan_out}
set rows 0
puts "instance\tgroup\tbits\theaviest_ff\tbit"
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  foreach group $groups {
    set heaviest -1
    set heaviest_pin {}
    set bits 0
    foreach pin [get_pins -quiet $instance/$group*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        loads_error "[get_full_name $pin] drives no net"
      }
      set own [get_property [get_lib_pins */hsr_part/[get_property $pin lib_pin_name]] capacitance]
      set load [expr {[$net capacitance $scene max] * 1e15 - $own * 1e3}]
      if {$load > $heaviest} {
        set heaviest $load
        set heaviest_pin [get_full_name $pin]
      }
      incr bits
    }
    if {$bits == 0} {
      loads_error "no output pin $instance/$group*"
    }
    puts [format "%s\t%s\t%d\t%.1f\t%s" $instance $group $bits $heaviest $heaviest_pin]
    incr rows
  }
}
puts "loads: $rows rows"
