# layout of release 3.0: the blocks hsr_part_100mhz_lp and hsr_top_100mhz_lp

# The blocks' files source those of the grade and of release 1.0, which
# the stamps would not otherwise see.
FLOW_NETLIST_hsr_part_100mhz_lp := build/synth/hsr_part_100mhz_lp/hsr_part.v
FLOW_SDC_hsr_part_100mhz_lp := constraints/hsr_part_100mhz.func.sdc
FLOW_DESIGN_hsr_part_100mhz_lp := hsr_part
FLOW_INPUTS_hsr_part_100mhz_lp := $(sort $(wildcard flow/hsr_part/*.tcl) $(wildcard flow/hsr_part_100mhz/*.tcl))

# the top is laid out against the views of the partition of release 3.0
FLOW_NETLIST_hsr_top_100mhz_lp := build/synth/hsr_top_100mhz_lp/hsr_top.v
FLOW_SDC_hsr_top_100mhz_lp := constraints/hsr_top_100mhz.func.sdc
FLOW_DESIGN_hsr_top_100mhz_lp := hsr_top
FLOW_INPUTS_hsr_top_100mhz_lp := build/pnr/hsr_part_100mhz_lp/views/done \
  $(filter-out flow/hsr_top/setup.tcl flow/hsr_top_100mhz/setup.tcl,$(sort $(wildcard flow/hsr_top/*.tcl) $(wildcard flow/hsr_top_100mhz/*.tcl))) \
  flow/stages/power_sizing.tcl
