# command lines of the synthesis, layout, simulation and equivalence tools
THREADS ?= 3

KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# synthesis: SYNTH BLOCK OUT_DIR THREADS FILE_LIST
SYNTH_EXE := gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# place and route: PNR SCRIPT, with the router-only hooks in tools/pnr_*.tcl
PNR_EXE := laypnr
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)
PNR_HOOKS := tools

# simulation: SIM FILES.. PLUSARGS..
SIM_EXE := poppy
SIM = $(SIM_EXE) sim --threads $(THREADS) -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
	-v $(KIT_SRAM)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null)

# equivalence: a reference of the RTL, a netlist without the scan outputs, and a job
EQUIV_EXE := eqcheck
EQUIV = $(EQUIV_EXE) --config
EQUIV_REF = $(SYNTH_EXE) ref --lib $(SLOW_LIB) --threads $(THREADS)
EQUIV_DROP_PORTS = tclsh tools/drop_ports.tcl
EQUIV_JOB = tclsh tools/equiv_job.tcl
EQUIV_SCRIPTS := tools/drop_ports.tcl tools/equiv_job.tcl
EQUIV_BUDGET_S := 900
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)

# the four tools must be installed on the machine, since no registry serves them
tools-check:
	@status=0; \
	for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "tools: $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)"
