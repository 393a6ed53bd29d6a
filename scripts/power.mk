# Power of one block at one layout stage, on the activity of the locked
# bench's workload test run on that stage's netlist. A partition's netlist
# stands at dut.u_part0 beside three RTL partitions, a top's netlist at dut
# with RTL partitions.

include tools/power_sim.mk

POWER_BLOCK ?= hsr_part_100mhz
POWER_STAGE ?= 5_final
POWER_ROOT := $(BUILD)/power
POWER_DIR = $(POWER_ROOT)/$(POWER_BLOCK)/$(POWER_STAGE)
POWER_DESIGN ?= $(LP_DIR)/design.json
POWER_TEST := +test=workload +period_ns=10
POWER_SEED := 1
POWER_MIN_SHARE := 95

power_level = $(if $(filter hsr_part%,$(1)),part,top)
power_scope = hsr_tb/dut$(if $(filter hsr_part%,$(1)),/u_part0)
power_netlist = $(PNR_ROOT)/$(POWER_BLOCK)/$(POWER_STAGE).v

$(POWER_DIR)/bench/files.f: $(power_netlist) $(POWER_DESIGN) scripts/power_bench.py
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(PYTHON) scripts/power_bench.py $(call power_level,$(POWER_BLOCK)) $(power_netlist) $(POWER_DESIGN) $(@D)

$(POWER_DIR)/activity.saif: $(POWER_DIR)/bench/files.f
	@echo "power: workload on $(POWER_BLOCK) $(POWER_STAGE)"
	@rm -f $@
	@$(call power_sim,$<,hsr_tb,$(POWER_SEED),$(call power_scope,$(POWER_BLOCK)),$@,$(POWER_TEST)) \
	  > $(@D)/sim.log 2> $(@D)/sim.err || { tail -n 20 $(@D)/sim.log $(@D)/sim.err; echo "power: simulation failed"; exit 1; }
	@grep -q "BENCH FAIL" $(@D)/sim.log && { echo "power: the bench failed, see $(@D)/sim.log"; exit 1; } || true
	@test "$$(tail -n 1 $(@D)/sim.log)" = "BENCH PASS" || { echo "power: the bench did not pass, see $(@D)/sim.log"; exit 1; }
	@grep -E '^workload:' $(@D)/sim.log

$(POWER_DIR)/activity.tsv: $(POWER_DIR)/activity.saif scripts/power_activity.py
	@$(PYTHON) scripts/power_activity.py $< $(call power_scope,$(POWER_BLOCK)) $@

# $(call power_run,ACTIVITY,OUT_DIR,LOG) runs the report on the stage's database
define power_run
	$(call flow_env,$(POWER_BLOCK)) POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(1) POWER_DIR=$(2) \
	  POWER_MIN_SHARE=$(POWER_MIN_SHARE) $(PNR) flow/stages/power_report.tcl > $(3) 2>&1
endef

# The stage's database is no prerequisite, so that a report never starts a
# layout run. The report fails where it is missing.
$(POWER_DIR)/power.tsv: $(POWER_DIR)/activity.tsv flow/stages/power_report.tcl
	@rm -f $(@D)/power.tsv $(@D)/units.tsv $(@D)/power.txt $(@D)/summary.tsv $(@D)/instances.tsv
	@$(call power_run,$<,$(@D),$(@D)/report.log) || \
	  { tail -n 5 $(@D)/report.log; echo "power: report failed, see $(@D)/report.log"; exit 1; }
	@grep '^power:' $(@D)/report.log
	@cat $(@D)/power.txt

power-activity: $(POWER_DIR)/activity.tsv
power-report: $(POWER_DIR)/power.tsv

# The report must refuse an activity file that is missing, empty or cut to
# a fifth of its nets. Each case passes only if the report fails with its
# own message.
POWER_BAD_DIR = $(POWER_ROOT)/bad/$(POWER_BLOCK)/$(POWER_STAGE)

power-bad-inputs: $(POWER_DIR)/activity.tsv
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@: > $(POWER_BAD_DIR)/empty.tsv
	@awk 'NR <= 2 || NR % 5 == 0' $< > $(POWER_BAD_DIR)/cut.tsv
	@status=0; \
	for case in missing:'is missing or empty' empty:'is missing or empty' cut:'under $(POWER_MIN_SHARE) %'; do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(POWER_BAD_DIR)/$$name.log; \
	  if $(call power_run,$(POWER_BAD_DIR)/$$name.tsv,$(POWER_BAD_DIR)/$$name,$$log); then \
	    echo "power: bad input $$name passed, which it must not"; status=1; \
	  elif grep -q "FLOW-FAIL: power: .*$$message" $$log; then \
	    echo "power: bad input $$name refused: $$(grep -m 1 FLOW-FAIL $$log | cut -c 11-140)"; \
	  else \
	    tail -n 5 $$log; echo "power: bad input $$name failed without its message"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0

.PHONY: power-activity power-report power-bad-inputs
