SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PYTHON ?= $(firstword $(wildcard /usr/bin/python3) python3)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

FLOW_THREADS := $(THREADS)
FLOW_HOOKS := $(PNR_HOOKS)

# the top is laid out against the partition's final views
FLOW_INPUTS_hsr_top := build/pnr/hsr_part/views/done

# the top of release 1.1 is the routed top of release 1.0 with the
# functional ECO of scripts/eco1.mk
FLOW_INPUTS_hsr_top_eco1 := flow/hsr_top/setup.tcl build/pnr/hsr_part/views/done
FLOW_NETLIST_hsr_top_eco1 := build/synth/hsr_top_eco1/hsr_top.v
FLOW_SDC_hsr_top_eco1 := constraints/hsr_top.func.sdc
FLOW_DESIGN_hsr_top_eco1 := hsr_top
FLOW_ECO_SCRIPT_hsr_top_eco1 := flow/stages/functional_eco.tcl
FLOW_ECO_INPUTS_hsr_top_eco1 := build/pnr/hsr_top/4_eco.odb build/pnr/hsr_top/4_eco.def build/eco1/edits.tcl \
  build/pnr/hsr_top/eco/final.ss.spef build/pnr/hsr_top/eco/final.ff.spef \
  build/synth/hsr_top_eco1/hsr_top.v scripts/eco_box_nets.py
include flow/grade100.mk
include flow/eco2.mk
include flow/lp.mk
include flow/compact.mk
include flow/flow.mk

# TOP_ECO=eco1 points the own checks, flat timing and hand-off at the ECO'd
# top in build/pnr/hsr_top_eco1 and the patched copy in build/eco1, and
# each writes into folders of its own beside those of release 1.0
TOP_ECO ?=
eco_name = $(1)$(if $(TOP_ECO),-$(TOP_ECO))
eco_file = $(1)$(if $(TOP_ECO),_$(TOP_ECO))
TOP_LAYOUT = $(call eco_file,$(PNR_ROOT)/hsr_top)
include scripts/own.mk
include scripts/flat.mk
include scripts/eco1.mk
include scripts/grade100.mk
include scripts/grade100_checks.mk
include scripts/fault_clear.mk
include scripts/trace.mk
include scripts/spares.mk
include scripts/release20.mk
include scripts/release40.mk
include scripts/eco2.mk
include scripts/gds_layers.mk
include scripts/eco2_map.mk
include scripts/lp.mk
include scripts/compact.mk
include scripts/power.mk
include scripts/lock_mutants.mk
include scripts/lock_read.mk
include scripts/reset_tests.mk
include scripts/leaf_map.mk

# design files, read from the designs' descriptions
json_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
PART_RTL := $(call json_list,designs/hsr_part.json,["files"])
TOP_RTL := $(call json_list,design.json,["files"])
BENCH_FILES := $(call json_list,design.json,["bench"]["files"])
ifeq ($(and $(PART_RTL),$(TOP_RTL),$(BENCH_FILES)),)
$(error the file lists of design.json and designs/hsr_part.json could not be read)
endif

# A stamp holds the sums of a step's inputs and the versions of its tools,
# and is rewritten only when they change, so a step reruns on a change of
# content, not of time.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

help:
	@echo "synthesis:   make synth | synth-part | synth-top"
	@echo "simulation:  make sim"
	@echo "layout:      make layout-STAGE BLOCK=hsr_part|hsr_top, STAGE one of floorplan, place, cts, route,"
	@echo "             eco, final, gds, views; make layout-picture BLOCK=... PICTURE_STAGE=5_final;"
	@echo "             make layout-check BLOCK=... (floorplan and scan targets)"
	@echo "equivalence: make equiv-part"
	@echo "sign-off:    make signoff-ci | signoff-early | signoff (every level from a clean checkout,"
	@echo "             SIGNOFF_ARGS=--record to record the figures)"
	@echo "own checks:  make own-checks (own-scan, own-xcheck, own-pt-latency), make own-bad-inputs"
	@echo "FAULT clear: make own-fault-clear (the 1.1 and grade copies, each also as own-fault-clear-eco1 and"
	@echo "             own-fault-clear-grade100), own-bad-fault-clear (a clear that wins, which must fail)"
	@echo "flat timing: make flat (flat-timing, flat-clocks), make flat-record (budget record)"
	@echo "worst paths: make worst-paths (worst path of each class at each level and flat)"
	@echo "hand-off:    make handoff HANDOFF_RUN=name (views, SPEF, SDC, pin tables, manifest), make pin-orders,"
	@echo "             make handoff-bad-inputs, handoff-arrival (clock arrival at the reference registers)"
	@echo "release 1.1: make eco1-source (patched copy of the sources), synth-eco1, eco1-edits (cones of the"
	@echo "             changed registers), eco1 (the ECO'd top hsr_top_eco1 to GDS and views; its stages also as"
	@echo "             make layout-STAGE BLOCK=hsr_top_eco1), eco1-frozen-check, eco1-bad-frozen, eco1-map (added"
	@echo "             cells and the full gcells of the ECO's global route)"
	@echo "ECO'd top:   make own-checks-eco1, flat-eco1, flat-record-eco1, worst-paths-eco1,"
	@echo "             handoff-eco1 HANDOFF_RUN=name (pins held to 1.0's), own-bad-inputs-eco1, handoff-bad-inputs-eco1;"
	@echo "             each runs its 1.0 target with TOP_ECO=eco1 on build/pnr/hsr_top_eco1 and build/eco1"
	@echo "grade 100:   make grade100-source (grade copy), grade100-bench-equal, synth-grade100, sim-grade100,"
	@echo "             make layout-STAGE BLOCK=hsr_part_100mhz|hsr_top_100mhz, equiv-part-grade100,"
	@echo "             signoff-ci-grade100, signoff-early-grade100; own-checks-grade100, flat-grade100,"
	@echo "             flat-record-grade100, worst-paths-grade100, own-bad-inputs-grade100, flat-placed-grade100 and"
	@echo "             flat-grt-grade100 (flat timing as placed and at global route),"
	@echo "             floorplan-check-grade100, floorplan-bad-outline-grade100 (a die over the outline goal),"
	@echo "             trace-eval-pass-grade100 (survivor 29 against the grade copy, edge by edge),"
	@echo "             trace-bad-eval-pass-grade100"
	@echo "release 2.1: make spare-check-grade100 (own spare-cell check of both routed grade levels),"
	@echo "             spare-check-placed-grade100, spare-bad-inputs-grade100, spare-maps-grade100;"
	@echo "             make release20-layouts (release 2.0 built from commit 0f6b09e in build/release20/src);"
	@echo "             make handoff-grade100 HANDOFF_RUN=name (the grade's package with the spare tables, pins"
	@echo "             listed against release 2.0 in pins_against_2.0.tsv, no difference allowed),"
	@echo "             handoff-arrival-grade100, handoff-bad-inputs-grade100; they need make release20-layouts"
	@echo "release 2.2: make eco2-source, synth-eco2, sim-eco2, eco2 (the metal-only ECO on release 2.1's top:"
	@echo "             start check, edit, eco2-equiv, routing of the changed nets, splice, final, GDS, views),"
	@echo "             eco2-masks (masks that changed), spare-check-eco2, own-checks-eco2, flat-eco2,"
	@echo "             flat-record-eco2, worst-paths-eco2, eco2-checks (bad start, bad edit, bad used lists,"
	@echo "             bad GDS), eco2-bad-lock, own-fault-clear-eco2, signoff-ci-eco2;"
	@echo "             make handoff-eco2 HANDOFF_RUN=name (pins listed against release 2.1, no difference allowed)"
	@echo "release 3.0: make lp-source, synth-lp, sim-lp, make layout-STAGE BLOCK=hsr_part_100mhz_lp|hsr_top_100mhz_lp,"
	@echo "             own-checks-lp, flat-lp, flat-record-lp, worst-paths-lp, spare-check-lp, port-skew-lp,"
	@echo "             equiv-part-lp, signoff-ci-lp, signoff-early-lp, floorplan-check-lp, lp-bad-power-config,"
	@echo "             lp-bad-power-window, power-report, power-bad-inputs, power-table-lp, lock-mutants, lock-read,"
	@echo "             lp-leaf-maps, make handoff-lp HANDOFF_RUN=name (pins listed against release 2.2)"
	@echo "release 4.0: make compact-source, make layout-STAGE BLOCK=hsr_part_100mhz_compact|hsr_top_100mhz_compact,"
	@echo "             own-checks-compact, flat-compact, flat-record-compact, worst-paths-compact, spare-check-compact,"
	@echo "             port-skew-compact, hold-rule-compact, hold-rule-bad-fork-compact, hold-rule-bad-trunk-compact,"
	@echo "             equiv-part-compact, signoff-ci-compact, signoff-early-compact, floorplan-check-compact,"
	@echo "             floorplan-bad-outline-compact, compact-area, compact-congestion-roots, area-table-compact, power-table-compact,"
	@echo "             compact-bad-power-config, make handoff-compact HANDOFF_RUN=name (pins listed against release 3.0)"
	@echo "releases 1.2, 4.1, 4.2: make reset-tests (reset-access, reset-link, shift-assert on the 1.1 and grade copies),"
	@echo "             reset-tests-bad (each defect, each unit's shift-mode mend and five faults put back, which must fail), release40-layouts and"
	@echo "             release40-signoff (release 4.0 from commit 90ad095, the reference of the compact hand-off)"
	@echo "CI:          make ci (what .ci/run calls)"
	@echo "options:     THREADS=N (default 3), BUILD and PNR_ROOT for another build folder"

# synthesis
SYNTH_FILES_hsr_part := $(PART_RTL)
SYNTH_FILES_hsr_top := $(TOP_RTL)

$(BUILD)/synth/%.sum: FORCE
	$(call stamp,$(SYNTH_FILES_$(notdir $*)) constraints/$(notdir $*).func.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(BUILD)/synth/%.v: $(BUILD)/synth/%.sum
	@echo "synthesis: $(notdir $*)"
	@printf '%s\n' $(SYNTH_FILES_$(notdir $*)) > $(@D)/files.f
	@$(SYNTH) $(notdir $*) $(@D) $(THREADS) $(@D)/files.f > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: $(notdir $*) failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

synth-part: $(BUILD)/synth/hsr_part/hsr_part.v
synth-top: $(BUILD)/synth/hsr_top/hsr_top.v
synth: synth-part synth-top

# simulation of the top-level testbench, one run for each entry of the
# bench's plusargs in the design description
DESIGN_JSON ?= design.json
SIM_PERIOD ?= 12.0
SIM_DIR ?= $(BUILD)/sim

sim:
	@mkdir -p $(SIM_DIR)
	@runs=$$($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)); \
	failed=0; count=0; \
	while read -r args; do \
	  count=$$((count + 1)); log=$(SIM_DIR)/run$$count.log; \
	  echo "simulation: $$args"; \
	  if $(SIM) $(TOP_RTL) $(BENCH_FILES) --top hsr_tb --seed 1 $$args +period_ns=$(SIM_PERIOD) > $$log 2> $$log.err && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "  passed"; \
	  else failed=$$((failed + 1)); tail -n 20 $$log $$log.err; echo "  failed, see $$log"; fi; \
	done <<< "$$runs"; \
	test $$failed -eq 0

# equivalence of the partition's placed netlist with its RTL, with the scan
# enable held low and the scan outputs left out of both;
# $(call equiv_rules,NAME,LAYOUT_BLOCK,SYNTH_DIR,FILE_LIST_COMMAND,EXTRA_INPUTS)
define equiv_rules
$(BUILD)/equiv/$(1)/inputs.sum: $(PNR_ROOT)/$(2)/2_place.odb $(3)/hsr_part.v $(5) FORCE
	$$(call stamp,$$$$($$($(4))) $(PNR_ROOT)/$(2)/2_place.v $(3)/hsr_part.v \
	  $$(EQUIV_SCRIPTS),$$(SYNTH_VERSION) $$(EQUIV_VERSION) $$(EQUIV_BUDGET_S))

$(BUILD)/equiv/$(1)/equivalent: $(BUILD)/equiv/$(1)/inputs.sum
	@echo "equivalence: $(2) placed netlist against the RTL"
	@rm -rf $$(@D)/in $$@ && mkdir -p $$(@D)/in
	@$$(EQUIV_REF) --top hsr_part --remove-port scan_out --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v \
	  $$$$($$($(4))) > $$(@D)/ref.log 2>&1 || { cat $$(@D)/ref.log; exit 1; }
	@$$(EQUIV_DROP_PORTS) $(PNR_ROOT)/$(2)/2_place.v $$(@D)/in/net.v hsr_part scan_out
	@cp -r $(3)/stages $$(@D)/in/stages
	@$$(EQUIV_JOB) $$(@D)/job.yaml hsr_part $$(SLOW_LIB) $$(THREADS) $$(EQUIV_BUDGET_S)
	@cd $$$$(readlink -f $$(@D)) && $$(EQUIV) job.yaml > run.log 2>&1 || \
	  { tail -n 5 run.log; echo "equivalence: failed, see $$(@D)/run.log"; exit 1; }
	@grep -m 1 'Verdict' $$(@D)/run.log | sed 's/.*Verdict/equivalence: verdict/' | cut -c1-100
	@touch $$@
endef

EQUIV_DIR := $(BUILD)/equiv/hsr_part
part_rtl_list = echo $(PART_RTL)
grade_part_rtl_list = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BUILD)/grade100/hsr_part.json"))["files"]))'
$(eval $(call equiv_rules,hsr_part,hsr_part,$(BUILD)/synth/hsr_part,part_rtl_list,))
$(eval $(call equiv_rules,hsr_part_100mhz,hsr_part_100mhz,$(BUILD)/synth/hsr_part_100mhz,grade_part_rtl_list,$(BUILD)/grade100/design.json))
$(eval $(call equiv_rules,hsr_part_100mhz_lp,hsr_part_100mhz_lp,$(LP_PART_SYNTH),lp_part_rtl_list,$(LP_DIR)/design.json))
$(eval $(call equiv_rules,hsr_part_100mhz_compact,hsr_part_100mhz_compact,$(LP_PART_SYNTH),compact_part_rtl_list,$(COMPACT_DIR)/design.json))

equiv-part: $(BUILD)/equiv/hsr_part/equivalent
equiv-part-grade100: $(BUILD)/equiv/hsr_part_100mhz/equivalent

# sign-off
SIGNOFF := signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

signoff-validate:
	$(SIGNOFF) validate signoff/hsr_part.toml
	$(SIGNOFF) validate signoff/hsr_top.toml
	$(SIGNOFF) validate signoff/hsr_top_eco1.toml

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

# the top of release 1.1 on the patched copy of the sources
signoff-ci: signoff-validate $(BUILD)/eco1/design.json
	$(SIGNOFF_RUN) signoff/hsr_part.toml --only $(SIGNOFF_CI_CHECKS)
	$(SIGNOFF_RUN) signoff/hsr_top.toml --only $(SIGNOFF_CI_CHECKS)
	$(SIGNOFF_RUN) signoff/hsr_top_eco1.toml --only $(SIGNOFF_CI_CHECKS)

# The top's early run times the partition by its views, taken from the
# placed partition where no routed one exists, as in CI.
signoff-early: $(PNR_ROOT)/hsr_part/2_place.odb $(BUILD)/synth/hsr_top/hsr_top.v
	@test -f $(PNR_ROOT)/hsr_part/views/done || $(MAKE) --no-print-directory layout-views BLOCK=hsr_part VIEW_SOURCE=2_place
	$(SIGNOFF_RUN) signoff/hsr_part.toml --early $(PNR_ROOT)/hsr_part/2_place.def
	$(SIGNOFF_RUN) signoff/hsr_top.toml --early $(BUILD)/synth/hsr_top/hsr_top.v

# floorplan and scan targets held against the placed partition
FLOORPLAN_CHECK := scripts/check_floorplan.tcl

floorplan-check: $(PNR_ROOT)/hsr_part/2_place.odb
	@test -f $(FLOORPLAN_CHECK) || { echo "floorplan check: $(FLOORPLAN_CHECK) is missing"; exit 1; }
	@echo "floorplan check: hsr_part"
	@$(call flow_env,hsr_part) $(PNR) $(FLOORPLAN_CHECK) > $(PNR_ROOT)/hsr_part/logs/check_floorplan.log 2>&1 || \
	  { grep -E 'MISS|FAIL' $(PNR_ROOT)/hsr_part/logs/check_floorplan.log; tail -n 5 $(PNR_ROOT)/hsr_part/logs/check_floorplan.log; exit 1; }

# The current levels of both lines from their sources to GDS: releases
# 1.0 and 1.2 (the ECO'd top) of the 83.3 MHz design and release 4.2 of the
# grade, then the sign-off of their five configurations and the project's
# own checks. Release 4.0's layouts and sign-off are made from its own
# commit, for the hand-off's tables. A partition's views feed its top's
# layout, and the top's run is made whatever the partition's verdict,
# which it reads.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := hsr_part hsr_top hsr_top_eco1 hsr_part_100mhz_compact hsr_top_100mhz_compact

signoff:
	$(MAKE) synth
	$(MAKE) $(PNR_ROOT)/hsr_part/5_final.gds $(PNR_ROOT)/hsr_part/views/done
	$(MAKE) $(PNR_ROOT)/hsr_top/5_final.gds $(PNR_ROOT)/hsr_top/views/done
	$(MAKE) eco1
	$(MAKE) synth-lp
	$(MAKE) compact-source
	$(MAKE) $(PNR_ROOT)/hsr_part_100mhz_compact/5_final.gds $(PNR_ROOT)/hsr_part_100mhz_compact/views/done
	$(MAKE) $(PNR_ROOT)/hsr_top_100mhz_compact/5_final.gds $(PNR_ROOT)/hsr_top_100mhz_compact/views/done
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_RUN) signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory release40-signoff || status=1; \
	for check in own-checks flat flat-record worst-paths own-checks-eco1 flat-eco1 flat-record-eco1 worst-paths-eco1 \
	    eco1-frozen-check grade100-bench-equal own-checks-compact flat-compact flat-record-compact worst-paths-compact \
	    spare-check-compact port-skew-compact port-skew-bad-compact hold-rule-compact hold-rule-bad-trunk-compact \
	    power-table-compact area-table-compact reset-tests reset-tests-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for block in hsr_part hsr_top hsr_part_100mhz_compact hsr_top_100mhz_compact; do \
	  $(MAKE) --no-print-directory layout-check BLOCK=$$block || status=1; \
	done; \
	exit $$status

# CI runs each check, goes on past a failure and fails at the end. It
# runs the checks of the compact grade, the reset and shift-mode tests on
# both lines, the 83.3 MHz partition's proof against the RTL and the lock.
# Those of the released levels run in make signoff (README, section Tests).
CI_CHECKS := tools-check signoff-ci-compact layout-place-compact equiv-part-compact signoff-early-compact \
  floorplan-check-compact floorplan-bad-outline-compact spare-check-placed-compact spare-bad-inputs-compact \
  hold-rule-bad-fork-compact own-fault-clear-lp own-bad-fault-clear lock-mutants lock-mutants-bad lock-read \
  lock-read-bad lp-bad-power-config compact-bad-power-config reset-tests reset-tests-bad equiv-part

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "ci: $$check"; \
	  if $(MAKE) --no-print-directory $$check BLOCK=hsr_part; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: tools-check help synth synth-part synth-top sim equiv-part equiv-part-grade100 signoff-validate signoff-ci signoff-early \
  floorplan-check signoff ci

# hand-off views of both levels for chip integration
include scripts/handoff.mk

# The ECO'd top's checks are the 1.0 targets run again with TOP_ECO set.
# Those that read the patched RTL or bench need its copy in build/eco1.
ECO_TARGETS := own-checks own-scan-top own-xcheck own-pt-latency own-bad-inputs flat flat-timing flat-clocks \
  flat-record worst-paths handoff handoff-bad-inputs

$(addsuffix -eco1,$(ECO_TARGETS)): %-eco1:
	@$(MAKE) --no-print-directory $* TOP_ECO=eco1

$(addsuffix -eco1,own-checks own-xcheck own-pt-latency own-bad-inputs): $(BUILD)/eco1/design.json

.PHONY: $(addsuffix -eco1,$(ECO_TARGETS))
