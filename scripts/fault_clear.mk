# Included by the Makefile after scripts/own.mk, scripts/eco1.mk and
# scripts/grade100.mk, whose copies of the RTL it runs on.

FAULT_CLEAR_DIR := $(BUILD)/checks/fault_clear
FAULT_CLEAR_BENCH := tests/fault_clear_tb.sv
FAULT_CLEAR_LIMIT_S := 120

# clk periods of each copy, 10.0 ns for both and the 1.1 copy at its own
FAULT_CLEAR_PERIODS_eco1 := 10.0 12.0
FAULT_CLEAR_PERIODS_grade100 := 10.0

# $(call fault_clear_run,NAME,DIR,FILES,PERIOD_NS)
fault_clear_run = ( \
  rm -rf $(2) && mkdir -p $(2); \
  echo "fault clear: $(1), clk $(4) ns"; \
  test -n "$(strip $(3))" || { echo "FAIL fault clear $(1): no RTL file list"; exit 1; }; \
  for file in $(3) $(FAULT_CLEAR_BENCH); do test -f $$file || { echo "FAIL fault clear $(1): $$file is missing"; exit 1; }; done; \
  status=0; \
  timeout $(FAULT_CLEAR_LIMIT_S) $(call check_sim,fault_clear_tb,$(OWN_SEED),,,$(3) $(FAULT_CLEAR_BENCH)) \
    +period_ns=$(4) > $(2)/sim.log 2>&1 || status=$$?; \
  $(TCLSH) scripts/fault_clear.tcl $(1) $(2)/sim.log $$status )

own-fault-clear-%: $(BUILD)/%/design.json
	@test -n "$(FAULT_CLEAR_PERIODS_$*)" || { echo "FAIL fault clear: no copy $*"; exit 1; }
	@status=0; \
	$(foreach period,$(FAULT_CLEAR_PERIODS_$*),$(call fault_clear_run,$*-$(period),$(FAULT_CLEAR_DIR)/$*-$(period),$(call json_list,$<,["files"]),$(period)) || status=1;) \
	exit $$status

own-fault-clear:
	@status=0; \
	for copy in eco1 grade100 eco2 lp; do \
	  $(MAKE) --no-print-directory own-fault-clear-$$copy || status=1; \
	done; \
	exit $$status

# The grade copy with a clear that wins over a fault of the same cycle.
# The check passes only where the bench fails on a mismatch.
FAULT_CLEAR_BAD := $(FAULT_CLEAR_DIR)/bad
FAULT_CLEAR_BAD_REGS := $(FAULT_CLEAR_BAD)/rtl/hsr_regs.sv
FAULT_CLEAR_BAD_FILES = $(patsubst $(GRADE_SRC)/rtl/hsr_regs.sv,$(FAULT_CLEAR_BAD_REGS),$(call json_list,$(GRADE_DIR)/design.json,["files"]))

own-bad-fault-clear: $(GRADE_DIR)/design.json
	@mkdir -p $(dir $(FAULT_CLEAR_BAD_REGS))
	@sed 's/fault <= (fault & ~({4{write_fault}} & access_wdata\[3:0\])) | fault_set;/fault <= (fault | fault_set) \& ~({4{write_fault}} \& access_wdata[3:0]);/' \
	  $(GRADE_SRC)/rtl/hsr_regs.sv > $(FAULT_CLEAR_BAD_REGS)
	@! cmp -s $(GRADE_SRC)/rtl/hsr_regs.sv $(FAULT_CLEAR_BAD_REGS) || \
	  { echo "own-bad-fault-clear: the FAULT update was not found in $(GRADE_SRC)/rtl/hsr_regs.sv"; exit 2; }
	@{ diff $(GRADE_SRC)/rtl/hsr_regs.sv $(FAULT_CLEAR_BAD_REGS) || true; } | sed -n 's/^\([<>]\) */  \1 /p'
	@test -n "$(filter $(FAULT_CLEAR_BAD_REGS),$(FAULT_CLEAR_BAD_FILES))" || \
	  { echo "own-bad-fault-clear: hsr_regs.sv is not in the grade copy's file list"; exit 2; }
	@if $(call fault_clear_run,clear-wins,$(FAULT_CLEAR_BAD)/run,$(FAULT_CLEAR_BAD_FILES),10.0); then \
	  echo "MISS own-bad-fault-clear: the bench passed on a clear that wins"; exit 1; fi
	@grep -q "FAULT CLEAR MISMATCH" $(FAULT_CLEAR_BAD)/run/sim.log || \
	  { echo "FAIL own-bad-fault-clear: the bench failed without a mismatch, see $(FAULT_CLEAR_BAD)/run/sim.log"; exit 1; }
	@echo "PASS own-bad-fault-clear: the bench fails on a clear that wins over a fault of the same cycle"

.PHONY: own-fault-clear own-bad-fault-clear
