# Flat timing of the top with its four partition instances, the clock
# targets across both levels and the budget record. Included by the
# Makefile after tools/tools.mk and flow/flow.mk. The Makefile's TOP_LAYOUT
# names the top's layout folder.

# The scripts use OpenSTA commands only, and run in the router's timer like
# the layout stages. Note that on a port budget with a reference pin the
# router's timer captures at the far end of the clock's OCV window (early
# for setup, late for hold) and OpenSTA at the near end, so the slack of
# paths to and from top ports comes out larger in OpenSTA by up to the
# width of that window. Paths between registers agree within a few ps.
FLAT_TIMER ?= $(PNR)
TCLSH ?= tclsh
FLAT_DIR ?= $(call eco_name,build/flat)
FLAT_CORNERS := ss ff
FLAT_TOP ?= $(TOP_LAYOUT)/5_final
FLAT_PART ?= $(PNR_ROOT)/hsr_part/5_final
FLAT_SDC ?= constraints/hsr_top.func.sdc
FLAT_PART_SDC ?= constraints/hsr_part.func.sdc
FLAT_RECORD ?= $(call eco_file,runs/budgets).rst
# tables of the flat run that the budget revision came from
FLAT_BEFORE_DIR ?= runs/flat-before
# section of the specification that gives the revision
FLAT_RECORD_SECTION ?= Timing budgets
FLAT_RUN_NOTE ?=

# the specification's clock targets
FLAT_MAX_INSERTION_NS ?= 6.0
FLAT_MAX_SKEW_NS ?= 0.8
FLAT_MAX_OFFSET_NS ?= 0.1

FLAT_INPUTS = $(FLAT_TOP).v $(FLAT_PART).v $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP).$(corner).spef \
  $(FLAT_PART).$(corner).spef) $(FLAT_SDC) $(FLAT_PART_SDC) $(wildcard scripts/flat_*.tcl scripts/port_budgets.tcl)

# $(call flat_env,CORNER,OUTPUT_DIR)
flat_env = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_SDC=$(FLAT_SDC) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP).v FLAT_TOP_SPEF=$(FLAT_TOP).$(1).spef \
  FLAT_PART_NETLIST=$(FLAT_PART).v FLAT_PART_SPEF=$(FLAT_PART).$(1).spef \
  FLAT_MAX_INSERTION_NS=$(FLAT_MAX_INSERTION_NS) FLAT_MAX_SKEW_NS=$(FLAT_MAX_SKEW_NS) \
  FLAT_MAX_OFFSET_NS=$(FLAT_MAX_OFFSET_NS)

# Each session runs to its end and the recipe fails after the last, so that
# one corner's miss still leaves the other corner's figures.
flat-timing:
	@rm -rf $(FLAT_DIR)/timing $(FLAT_DIR)/budgets.tsv $(FLAT_DIR)/run.txt
	@mkdir -p $(FLAT_DIR)/timing $(FLAT_DIR)/logs
	@status=0; \
	{ echo "date: $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo "note: $(FLAT_RUN_NOTE)"; \
	  sha256sum $(FLAT_INPUTS); } > $(FLAT_DIR)/run.txt || status=1; \
	echo "flat: port budgets of $(FLAT_PART_SDC)"; \
	FLAT_PART_NETLIST=$(FLAT_PART).v FLAT_PART_SDC=$(FLAT_PART_SDC) FLAT_OUT=$(FLAT_DIR) \
	  $(FLAT_TIMER) scripts/port_budgets.tcl > $(FLAT_DIR)/logs/budgets.log 2>&1 || \
	  { status=1; grep -E '^ERROR' $(FLAT_DIR)/logs/budgets.log || tail -n 5 $(FLAT_DIR)/logs/budgets.log; }; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/logs/timing_$$corner.log; \
	  echo "flat: timing at $$corner, see $$log"; \
	  $(call flat_env,$$corner,$(FLAT_DIR)/timing/$$corner) $(FLAT_TIMER) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat: (path class|inside|into|out of|top|SRAM|input|output|crossing|all|[a-z]+ (setup|hold) worst)|PASS|FAIL|ERROR)' $$log; \
	  grep -q "^PASS flat timing at $$corner" $$log || \
	    { status=1; grep -qE '^(PASS|FAIL|ERROR)' $$log || tail -n 5 $$log; }; \
	done; \
	exit $$status

flat-clocks:
	@rm -rf $(FLAT_DIR)/clocks
	@mkdir -p $(FLAT_DIR)/clocks $(FLAT_DIR)/logs
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/logs/clocks_$$corner.log; \
	  echo "flat: clock targets at $$corner, see $$log"; \
	  $(call flat_env,$$corner,$(FLAT_DIR)/clocks/$$corner) $(FLAT_TIMER) scripts/flat_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR)' $$log; \
	  grep -q '^PASS core-domain skew' $$log && ! grep -qE '^(FAIL|ERROR)' $$log || \
	    { status=1; grep -qE '^(PASS|FAIL|ERROR)' $$log || tail -n 5 $$log; }; \
	done; \
	exit $$status

# from the last flat-timing run; a session that stopped early left no port
# table, and the record then fails
flat-record:
	@FLAT_RECORD_SECTION="$(FLAT_RECORD_SECTION)" $(TCLSH) scripts/budget_record.tcl $(FLAT_BEFORE_DIR) $(FLAT_DIR) $(FLAT_RECORD) $(call eco_name,flat-record)

# Worst setup path at ss and worst hold path at ff of each path class, for
# the partition alone, the top on the partition's views, and flat. Each
# session runs to its end, and the record is written only when all passed.
WORST_DIR ?= $(FLAT_DIR)/worst_paths
WORST_RECORD ?= $(call eco_file,runs/worst_paths).rst
WORST_VIEWS ?= $(dir $(FLAT_PART))views
WORST_RUN_NOTE ?=
# scripts/worst_named.tcl adds named paths to the sessions and the record
WORST_SCRIPT ?= scripts/worst_paths.tcl
WORST_INPUTS = $(FLAT_PART).v $(FLAT_TOP).v $(foreach corner,$(FLAT_CORNERS),$(FLAT_PART).$(corner).spef \
  $(FLAT_TOP).$(corner).spef $(WORST_VIEWS)/hsr_part_$(corner).lib) $(FLAT_PART_SDC) $(FLAT_SDC) \
  scripts/flat_load.tcl scripts/worst_paths.tcl $(filter-out scripts/worst_paths.tcl,$(WORST_SCRIPT))

worst-paths:
	@rm -rf $(WORST_DIR)
	@mkdir -p $(WORST_DIR)/logs
	@status=0; \
	{ echo "date: $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo "note: $(WORST_RUN_NOTE)"; \
	  sha256sum $(WORST_INPUTS); } > $(WORST_DIR)/run.txt || status=1; \
	for level in hsr_part hsr_top flat; do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(WORST_DIR)/logs/$$level.$$corner.log; \
	    echo "worst paths: $$level at $$corner, see $$log"; \
	    $(call flat_env,$$corner,$(WORST_DIR)/$$level/$$corner) WORST_LEVEL=$$level FLAT_PART_SDC=$(FLAT_PART_SDC) \
	      WORST_PART_VIEW=$(WORST_VIEWS)/hsr_part_$$corner.lib $(FLAT_TIMER) $(WORST_SCRIPT) > $$log 2>&1 || status=1; \
	    grep -E '^(worst: |ERROR)' $$log || tail -n 5 $$log; \
	    grep -qE '^worst: .* each worst path in a class$$' $$log && ! grep -q '^ERROR' $$log || status=1; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "worst paths: failed, $(WORST_RECORD) is left as it was"; exit 1; }
	@$(TCLSH) $(WORST_SCRIPT) $(WORST_DIR) $(WORST_RECORD) $(call eco_name,worst-paths)

flat:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-clocks || status=1; \
	exit $$status

.PHONY: flat flat-timing flat-clocks flat-record worst-paths
