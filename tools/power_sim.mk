# simulator command line of the power reports in scripts/power.mk

POWER_SIM_EXE := poppy
POWER_SIM_THREADS ?= $(THREADS)

# $(call power_sim,FILE_LIST,TOP,SEED,SCOPE,SAIF,PLUSARGS): four-state, with
# the kit's cell models without delays, and the activity of every net under
# SCOPE (instance names joined by /) written as SAIF from time 0
power_sim = $(POWER_SIM_EXE) sim --threads $(POWER_SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
	-v $(KIT_SRAM)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	-f $(1) --top $(2) --seed $(3) --activity $(5) --activity-scope $(subst /,.,$(4)) $(6)
