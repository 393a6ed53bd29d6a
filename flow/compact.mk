# layout of releases 4.0 to 4.2: the blocks hsr_part_100mhz_compact and
# hsr_top_100mhz_compact, with the netlists of the lp synthesis

# The blocks' files source those of the grade, of release 3.0 and of
# release 1.0, which the stamps would not otherwise see.
FLOW_NETLIST_hsr_part_100mhz_compact := build/synth/hsr_part_100mhz_lp/hsr_part.v
FLOW_SDC_hsr_part_100mhz_compact := constraints/hsr_part_100mhz.func.sdc
FLOW_DESIGN_hsr_part_100mhz_compact := hsr_part
FLOW_INPUTS_hsr_part_100mhz_compact := $(sort $(wildcard flow/hsr_part/*.tcl) $(wildcard flow/hsr_part_100mhz/*.tcl)) \
  flow/stages/hold_rule.tcl

# the top is laid out against the views of the compact partition
FLOW_NETLIST_hsr_top_100mhz_compact := build/synth/hsr_top_100mhz_lp/hsr_top.v
FLOW_SDC_hsr_top_100mhz_compact := constraints/hsr_top_100mhz.func.sdc
FLOW_DESIGN_hsr_top_100mhz_compact := hsr_top
FLOW_INPUTS_hsr_top_100mhz_compact := build/pnr/hsr_part_100mhz_compact/views/done \
  $(filter-out flow/hsr_top/setup.tcl flow/hsr_top_100mhz/setup.tcl flow/hsr_top_100mhz_lp/setup.tcl, \
    $(sort $(wildcard flow/hsr_top/*.tcl) $(wildcard flow/hsr_top_100mhz/*.tcl) $(wildcard flow/hsr_top_100mhz_lp/*.tcl))) \
  flow/stages/power_sizing.tcl flow/stages/hold_rule.tcl
