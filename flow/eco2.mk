# layout of release 2.2: the grade top of release 2.1 changed in metal and
# via layers alone, by the stages of scripts/eco2.mk, and finished from
# their spliced DEF
FLOW_NETLIST_hsr_top_eco2 := build/synth/hsr_top_eco2/hsr_top.v
FLOW_SDC_hsr_top_eco2 := constraints/hsr_top_100mhz.func.sdc
FLOW_DESIGN_hsr_top_eco2 := hsr_top
FLOW_INPUTS_hsr_top_eco2 := build/pnr/hsr_part_100mhz/views/done flow/hsr_top_100mhz/setup.tcl
FLOW_FINAL_SCRIPT_hsr_top_eco2 := flow/stages/metal_eco_final.tcl
FLOW_FINAL_INPUTS_hsr_top_eco2 := build/pnr/hsr_top_eco2/6_eco.def
