# Own checks, flat timing and records of the 100 MHz grade. Each target
# NAME-grade100 runs the target NAME of release 1.0 with TOP_ECO=grade100,
# which names the patched copy in build/grade100, the folders
# build/checks-grade100 and build/flat-grade100 and the records
# runs/budgets_grade100.rst and runs/worst_paths_grade100.rst, and with the
# grade's layouts, constraint sets and period in place of release 1.0's.

GRADE_PART_LAYOUT ?= $(PNR_ROOT)/hsr_part_100mhz
GRADE_TOP_LAYOUT ?= $(PNR_ROOT)/hsr_top_100mhz
GRADE_PART_REPORT ?= $(GRADE_PART_LAYOUT)/logs/2_place.log
GRADE_TOP_REPORT ?= $(GRADE_TOP_LAYOUT)/logs/2_place.log

# eight chains a partition, and eight at the top with chain 7 on cfg_clk
GRADE_PART_CHAIN_CLOCKS := clk clk clk clk clk clk clk clk
GRADE_TOP_CHAIN_CLOCKS := clk clk clk clk clk clk clk cfg_clk

# The budget record compares the first budgets of run grade-flat-1, whose
# tables are kept in runs/flat-before-grade100, with the revised ones.
GRADE_CHECK_SETTINGS = TOP_ECO=grade100 TOP_LAYOUT=$(GRADE_TOP_LAYOUT) OWN_PERIOD_NS=10.0 \
  OWN_CHECKS="own-scan own-xcheck own-pt-latency" OWN_BAD_INPUTS="$(GRADE_BAD_INPUTS)" \
  SCAN_PART_NETLIST=$(GRADE_PART_LAYOUT)/5_final.v SCAN_PART_REPORT=$(GRADE_PART_REPORT) \
  SCAN_TOP_REPORT=$(GRADE_TOP_REPORT) \
  SCAN_CLOCKS_hsr_part="$(GRADE_PART_CHAIN_CLOCKS)" SCAN_CLOCKS_hsr_top="$(GRADE_TOP_CHAIN_CLOCKS)" \
  FLAT_PART=$(GRADE_PART_LAYOUT)/5_final FLAT_SDC=constraints/hsr_top_100mhz.func.sdc \
  FLAT_PART_SDC=constraints/hsr_part_100mhz.func.sdc FLAT_BEFORE_DIR=runs/flat-before-grade100 FLAT_RECORD_SECTION="Grade port budgets" WORST_SCRIPT=scripts/worst_named.tcl

GRADE_CHECK_TARGETS := own-checks own-scan own-scan-part own-scan-top own-xcheck own-pt-latency own-bad-inputs \
  flat flat-timing flat-clocks flat-record worst-paths

$(addsuffix -grade100,$(GRADE_CHECK_TARGETS)): %-grade100:
	@$(MAKE) --no-print-directory $* $(GRADE_CHECK_SETTINGS)

$(addsuffix -grade100,$(filter own-%,$(GRADE_CHECK_TARGETS))): $(GRADE_DIR)/design.json

# Bad inputs of the grade, each run with the settings above: those of
# release 1.0, then a plan of nine partition chains, a flop of chain 7
# clocked by clk, clock limits below the figures, a port table short of a
# row, a res_ready budget that leaves no time for the named paths, and the
# top of release 1.0, which holds no signature unit.
GRADE_BAD_INPUTS := own-bad-scan-links own-bad-scan-mode own-bad-xcheck own-bad-pt-latency own-bad-scan-count \
  own-bad-scan-clock own-bad-flat-clocks own-bad-budget-record own-bad-named-late own-bad-named-missing

own-bad-scan-count:
	@$(MAKE) --no-print-directory own-scan-part OWN_DIR=$(BAD_DIR)/scan_count SCAN_CLOCKS_hsr_part="$(SCAN_CLOCKS_hsr_part) clk"

own-bad-scan-clock:
	@mkdir -p $(BAD_DIR)
	@$(TCLSH) scripts/scan_shift.tcl reclock $(SCAN_TOP_NETLIST) $(BAD_DIR)/hsr_top_reclocked.v 7 2 0
	$(call own_scan,hsr_top,$(BAD_DIR)/scan_clock,$(BAD_DIR)/hsr_top_reclocked.v $(SCAN_TOP_REPORT) \
	  $(SCAN_PART_NETLIST) $(SCAN_PART_REPORT),$(SCAN_PART_NETLIST) $(BAD_DIR)/hsr_top_reclocked.v)

own-bad-flat-clocks:
	@$(MAKE) --no-print-directory flat-clocks FLAT_DIR=$(BAD_DIR)/flat_clocks \
	  FLAT_MAX_INSERTION_NS=1.0 FLAT_MAX_SKEW_NS=0.05 FLAT_MAX_OFFSET_NS=0.005

# The tables of the last flat run must make a record as they stand, or the
# bad input shows nothing. The record fails on a port miss too, so only its
# error on the short table counts.
own-bad-budget-record:
	@rm -rf $(BAD_DIR)/budget_record && mkdir -p $(BAD_DIR)/budget_record
	@cp -r $(FLAT_DIR)/run.txt $(FLAT_DIR)/budgets.tsv $(FLAT_DIR)/timing $(BAD_DIR)/budget_record/
	@$(TCLSH) scripts/budget_record.tcl - $(BAD_DIR)/budget_record $(BAD_DIR)/budget_record/whole.rst > /dev/null || true
	@test -s $(BAD_DIR)/budget_record/whole.rst || \
	  { echo "own-bad-budget-record: the tables of $(FLAT_DIR) make no record as they stand"; exit 0; }
	@sed -i '$$d' $(BAD_DIR)/budget_record/timing/ss/ports.tsv
	@if { $(TCLSH) scripts/budget_record.tcl - $(BAD_DIR)/budget_record $(BAD_DIR)/budget_record/short.rst 2>&1 || true; } | \
	    grep '^ERROR:'; then exit 1; fi

# The worst-path run fails on any miss, so each of these two passes only
# where the run shows the miss or the error that its bad input must cause.
own-bad-named-late:
	@mkdir -p $(BAD_DIR)
	@sed 's/-max 5.0 \[get_ports res_ready\]/-max 9.8 [get_ports res_ready]/' $(FLAT_SDC) > $(BAD_DIR)/late_res_ready.sdc
	@! cmp -s $(FLAT_SDC) $(BAD_DIR)/late_res_ready.sdc || { echo "own-bad-named-late: no res_ready budget of 5.0 ns in $(FLAT_SDC)"; exit 2; }
	@$(MAKE) --no-print-directory worst-paths FLAT_SDC=$(BAD_DIR)/late_res_ready.sdc \
	  WORST_DIR=$(BAD_DIR)/named_late WORST_RECORD=$(BAD_DIR)/worst_paths_late.rst || true
	@if grep -E "^- (Top level|Flat), res_ready to the .*: [0-9]+ setup endpoints below zero" $(BAD_DIR)/worst_paths_late.rst | \
	    sed 's/^- /FAIL /' | grep .; then exit 1; fi

own-bad-named-missing:
	@$(MAKE) --no-print-directory worst-paths TOP_LAYOUT=$(PNR_ROOT)/hsr_top FLAT_SDC=constraints/hsr_top.func.sdc \
	  FLAT_PART=$(PNR_ROOT)/hsr_part/5_final FLAT_PART_SDC=constraints/hsr_part.func.sdc \
	  WORST_DIR=$(BAD_DIR)/named_missing WORST_RECORD=$(BAD_DIR)/worst_paths_missing.rst || true
	@if grep -h "^ERROR: no cell of .* matches u_signature/" $(BAD_DIR)/named_missing/logs/*.log; then exit 1; fi

# The hand-off of release 2.1 reads the grade's layout blocks and
# constraint sets, adds a spare table for each level, and lists the pins of
# both levels against those of release 2.0, built from its commit by make
# release20-layouts, where no difference is allowed. (Release 2.0's own
# hand-off listed them against release 1.1.)
GRADE_HANDOFF_SETTINGS = $(GRADE_CHECK_SETTINGS) HANDOFF_PART_BLOCK=hsr_part_100mhz HANDOFF_TOP_BLOCK=hsr_top_100mhz \
  HANDOFF_PIN_CHECK=against HANDOFF_PIN_RELEASE=2.0 HANDOFF_PIN_NONE=1 HANDOFF_SPARES=1 \
  HANDOFF_PIN_DEFS="$(RELEASE20_DEFS)"

handoff-grade100 handoff-arrival-grade100 handoff-bad-inputs-grade100: %-grade100:
	@$(MAKE) --no-print-directory $* $(GRADE_HANDOFF_SETTINGS)

.PHONY: handoff-grade100 handoff-arrival-grade100 handoff-bad-inputs-grade100

.PHONY: $(addsuffix -grade100,$(GRADE_CHECK_TARGETS)) own-bad-scan-count own-bad-scan-clock own-bad-flat-clocks \
  own-bad-budget-record own-bad-named-late own-bad-named-missing
