# simulator command lines of the project's own checks in scripts/own.mk and
# scripts/fault_clear.mk

CHECK_THREADS ?= 2
CHECK_SIM_EXE := poppy

KIT_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# the kit's functional cell models without delays, and the SRAM model
CHECK_SIM_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
	-v $(KIT_SRAM)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# $(call check_sim,TOP,SEED,INCLUDE_DIR,ARGUMENT_FILE,FILES), four-state
check_sim = $(CHECK_SIM_EXE) sim --threads $(CHECK_THREADS) $(CHECK_SIM_MODELS) \
	$(if $(3),-I $(3)) $(if $(4),-f $(4)) $(5) --top $(1) --seed $(2)
