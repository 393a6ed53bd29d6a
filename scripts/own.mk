# Included by the Makefile after tools/tools.mk and flow/flow.mk. The
# recipes use the Makefile's TOP_RTL, BENCH_FILES, json_list, TOP_ECO and
# TOP_LAYOUT.

include tools/sim_checks.mk

BUILD ?= build
PNR_ROOT ?= build/pnr
TCLSH ?= tclsh
OWN_DIR := $(call eco_name,$(BUILD)/checks)
OWN_SEED ?= 1

# An ECO'd top is checked with its patched copy of rtl/, tb/ and model/,
# and of tests/ where the patch holds one.
OWN_SOURCE := $(if $(TOP_ECO),$(BUILD)/$(TOP_ECO)/src/)
OWN_DESIGN := $(if $(TOP_ECO),$(BUILD)/$(TOP_ECO)/design.json,design.json)
OWN_TOP_RTL = $(if $(TOP_ECO),$(call json_list,$(OWN_DESIGN),["files"]),$(TOP_RTL))
OWN_BENCH_FILES = $(if $(TOP_ECO),$(call json_list,$(OWN_DESIGN),["bench"]["files"]),$(BENCH_FILES))
OWN_TESTS = $(or $(wildcard $(OWN_SOURCE)tests),tests)
own_files_read = test -n "$(strip $(1))" || { echo "FAIL $(2): no file list read from $(OWN_DESIGN)"; exit 1; }

# The checks read the netlists that the layout flow left and never run a
# layout stage, so a missing netlist fails the check. The top is taken
# from its final stage once it exists and from placement before that.
# chain length limit of the specification
SCAN_MAX_LENGTH := 500
SCAN_PART_NETLIST ?= $(PNR_ROOT)/hsr_part/5_final.v
SCAN_TOP_STAGE ?= $(if $(wildcard $(TOP_LAYOUT)/5_final.v),5_final,2_place)
SCAN_TOP_NETLIST ?= $(TOP_LAYOUT)/$(SCAN_TOP_STAGE).v
SCAN_PART_REPORT ?= $(PNR_ROOT)/hsr_part/logs/2_place.log
SCAN_TOP_REPORT ?= $(TOP_LAYOUT)/logs/$(if $(TOP_ECO),4_eco,2_place).log

PT_LATENCY_BOUND := 7

# core clock period of the simulations
OWN_PERIOD_NS ?= 12.0

# Where a block's chain clocks are given, one clock port a chain in order,
# the chain count and the clock of every chain are held to them.
SCAN_CLOCKS_hsr_part ?=
SCAN_CLOCKS_hsr_top ?=
scan_plan = $(if $(SCAN_CLOCKS_$(1)),SCAN_CLOCKS="$(SCAN_CLOCKS_$(1))" SCAN_PART_CLOCKS="$(SCAN_CLOCKS_hsr_part)")

# $(call own_scan,BLOCK,DIR,PREPARE_ARGUMENTS,NETLISTS,PLUSARGS)
define own_scan
	@rm -rf $(2) && mkdir -p $(2)
	@echo "scan: $(1), $(4)"
	@$(call scan_plan,$(1)) $(TCLSH) scripts/scan_shift.tcl prepare $(1) $(2) $(SCAN_MAX_LENGTH) $(3)
	@status=0; \
	$(call check_sim,scan_shift_tb,$(OWN_SEED),$(2),$(2)/sim.args,$(4) $(OWN_TESTS)/scan_shift_tb.sv) $(5) \
	  > $(2)/sim.log 2>&1 || status=$$?; \
	$(TCLSH) scripts/scan_shift.tcl judge $(2) $(2)/sim.log $$status | tee $(2)/verdict.txt
endef

own-scan-part:
	$(call own_scan,hsr_part,$(OWN_DIR)/scan/hsr_part,$(SCAN_PART_NETLIST) $(SCAN_PART_REPORT),$(SCAN_PART_NETLIST))

own-scan-top:
	$(call own_scan,hsr_top,$(OWN_DIR)/scan/hsr_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) \
	  $(SCAN_PART_NETLIST) $(SCAN_PART_REPORT),$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))

own-scan:
	@status=0; \
	$(MAKE) --no-print-directory own-scan-part || status=1; \
	$(MAKE) --no-print-directory own-scan-top || status=1; \
	exit $$status

# four-state outputs after reset: the RTL, the RTL top with the partition's
# netlist, and the top's netlist with the partition's
XCHECK_FILES_rtl = $(OWN_TOP_RTL)
XCHECK_FILES_part = $(filter-out $(OWN_SOURCE)rtl/hsr_part.sv,$(OWN_TOP_RTL)) $(SCAN_PART_NETLIST)
XCHECK_FILES_netlist = $(OWN_SOURCE)rtl/hsr_pkg.sv $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
XCHECK_VARIANTS := rtl part netlist

# $(call own_xcheck,NAME,DIR,FILES)
define own_xcheck
	@rm -rf $(2) && mkdir -p $(2)
	@echo "xcheck: $(1)"
	@$(call own_files_read,$(3),xcheck $(1))
	@for file in $(3); do test -f $$file || { echo "FAIL xcheck $(1): $$file is missing"; exit 1; }; done
	@status=0; \
	$(call check_sim,xcheck_tb,$(OWN_SEED),,,$(3) $(OWN_TESTS)/xcheck_tb.sv) +period_ns=$(OWN_PERIOD_NS) \
	  > $(2)/sim.log 2>&1 || status=$$?; \
	$(TCLSH) scripts/xcheck.tcl $(1) $(2)/sim.log $$status
endef

own-xcheck-%:
	$(call own_xcheck,$*,$(OWN_DIR)/xcheck/$*,$(XCHECK_FILES_$*))

own-xcheck:
	@status=0; \
	for variant in $(XCHECK_VARIANTS); do \
	  $(MAKE) --no-print-directory own-xcheck-$$variant || status=1; \
	done; \
	exit $$status

# pass-through latency from the bench's passthrough run
own-pt-latency:
	@rm -rf $(OWN_DIR)/pt_latency && mkdir -p $(OWN_DIR)/pt_latency
	@echo "pt_latency: passthrough run"
	@$(call own_files_read,$(OWN_TOP_RTL) $(OWN_BENCH_FILES),pt_latency)
	@status=0; \
	$(call check_sim,hsr_tb,$(OWN_SEED),,,$(OWN_TOP_RTL) $(OWN_BENCH_FILES)) +test=passthrough +period_ns=$(OWN_PERIOD_NS) \
	  > $(OWN_DIR)/pt_latency/sim.log 2>&1 || status=$$?; \
	$(TCLSH) scripts/pt_latency.tcl $(OWN_DIR)/pt_latency/sim.log $$status $(PT_LATENCY_BOUND)

# An ECO leaves the partition as it is, so an ECO'd top shifts its own
# chains alone, which run through all four instances.
OWN_CHECKS := $(if $(TOP_ECO),own-scan-top,own-scan) own-xcheck own-pt-latency

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks: $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check once more on a bad input, where it must fail: two links of a
# partition chain exchanged, scan_mode low during the shift, the reset of
# res_first taken out of the merger, and a latency bound below the figure.
BAD_DIR := $(OWN_DIR)/bad
BAD_MERGER := $(BAD_DIR)/rtl/hsr_merger.sv

own-bad-scan-links:
	@mkdir -p $(BAD_DIR)
	@$(TCLSH) scripts/scan_shift.tcl swap $(SCAN_PART_NETLIST) $(BAD_DIR)/hsr_part_swapped.v 2 100 150
	$(call own_scan,hsr_part,$(BAD_DIR)/scan_links,$(BAD_DIR)/hsr_part_swapped.v $(SCAN_PART_REPORT),$(BAD_DIR)/hsr_part_swapped.v)

own-bad-scan-mode:
	$(call own_scan,hsr_part,$(BAD_DIR)/scan_mode,$(SCAN_PART_NETLIST) $(SCAN_PART_REPORT),$(SCAN_PART_NETLIST),+scan_mode_low)

own-bad-xcheck:
	@mkdir -p $(dir $(BAD_MERGER))
	@sed "/res_first <= 1'b0;/d" $(OWN_SOURCE)rtl/hsr_merger.sv > $(BAD_MERGER)
	@! cmp -s $(OWN_SOURCE)rtl/hsr_merger.sv $(BAD_MERGER) || { echo "own-bad-xcheck: the merger's res_first reset was not found"; exit 2; }
	$(call own_xcheck,merger_without_res_first_reset,$(BAD_DIR)/xcheck,$(patsubst $(OWN_SOURCE)rtl/hsr_merger.sv,$(BAD_MERGER),$(OWN_TOP_RTL)))

own-bad-pt-latency:
	@$(MAKE) --no-print-directory own-pt-latency PT_LATENCY_BOUND=5

OWN_BAD_INPUTS := own-bad-scan-links own-bad-scan-mode own-bad-xcheck own-bad-pt-latency

own-bad-inputs:
	@mkdir -p $(BAD_DIR)/logs
	@missed=0; \
	for check in $(OWN_BAD_INPUTS); do \
	  log=$(BAD_DIR)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	    missed=$$((missed + 1)); echo "MISS: $$check passed on its bad input, see $$log"; \
	  else echo "ok: $$check fails on its bad input"; sed -nE '/^(FAIL|MISS|ERROR)/p' $$log | head -n 4 | cut -c1-160 | sed 's/^/  /'; fi; \
	done; \
	test $$missed -eq 0

.PHONY: own-scan own-scan-part own-scan-top own-xcheck own-pt-latency own-checks own-bad-inputs $(OWN_BAD_INPUTS)
