# layout of the 100 MHz grade: the blocks hsr_part_100mhz and hsr_top_100mhz

# The grade's block files source those of release 1.0, which the stamps
# would not otherwise see.
FLOW_NETLIST_hsr_part_100mhz := build/synth/hsr_part_100mhz/hsr_part.v
FLOW_SDC_hsr_part_100mhz := constraints/hsr_part_100mhz.func.sdc
FLOW_DESIGN_hsr_part_100mhz := hsr_part
FLOW_INPUTS_hsr_part_100mhz := $(sort $(wildcard flow/hsr_part/*.tcl))

# the top is laid out against the grade partition's views
FLOW_NETLIST_hsr_top_100mhz := build/synth/hsr_top_100mhz/hsr_top.v
FLOW_SDC_hsr_top_100mhz := constraints/hsr_top_100mhz.func.sdc
FLOW_DESIGN_hsr_top_100mhz := hsr_top
FLOW_INPUTS_hsr_top_100mhz := build/pnr/hsr_part_100mhz/views/done \
  $(filter-out flow/hsr_top/setup.tcl,$(sort $(wildcard flow/hsr_top/*.tcl)))
