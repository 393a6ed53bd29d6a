# Release 3.0: the 100 MHz grade with the CTRL lock in the RTL, laid out
# again for power. The source is rtl/ with the three locked patches applied
# in order (the copy of release 2.2 in build/eco2), copied to build/lp with
# the design descriptions of release 3.0. Included by the Makefile after
# scripts/eco2.mk.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PART_SYNTH := $(BUILD)/synth/hsr_part_100mhz_lp
LP_TOP_SYNTH := $(BUILD)/synth/hsr_top_100mhz_lp

$(LP_DIR)/source.sum: $(ECO2_DIR)/design.json FORCE
	$(call stamp,$(ECO2_DIR)/source.sum scripts/lp_design.py,lp source)

$(LP_DIR)/design.json: $(LP_DIR)/source.sum
	@echo "lp: patched copy in $(LP_SRC)"
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(ECO2_SRC)/. $(LP_SRC)/
	@$(PYTHON) scripts/lp_design.py $(LP_SRC) $(LP_DIR)

$(LP_DIR)/hsr_part.json: $(LP_DIR)/design.json

lp-source: $(LP_DIR)/design.json

# synthesis of both levels with the grade's script and constraint sets
$(LP_PART_SYNTH)/synth.sum: $(LP_DIR)/design.json FORCE
	$(call stamp,$(LP_DIR)/source.sum constraints/hsr_part_100mhz.func.sdc constraints/hsr_part_100mhz.synth.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(LP_TOP_SYNTH)/synth.sum: $(LP_DIR)/design.json FORCE
	$(call stamp,$(LP_DIR)/source.sum constraints/hsr_top_100mhz.func.sdc constraints/hsr_top_100mhz.synth.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(LP_PART_SYNTH)/hsr_part.v: $(LP_PART_SYNTH)/synth.sum
	@echo "synthesis: hsr_part of release 3.0"
	@$(call grade_files,$(LP_DIR)/hsr_part.json) > $(@D)/files.f
	@$(SYNTH) hsr_part $(@D) $(THREADS) $(@D)/files.f constraints/hsr_part_100mhz.synth.sdc > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_part of release 3.0 failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

$(LP_TOP_SYNTH)/hsr_top.v: $(LP_TOP_SYNTH)/synth.sum
	@echo "synthesis: hsr_top of release 3.0"
	@$(call grade_files,$(LP_DIR)/design.json) > $(@D)/files.f
	@$(SYNTH) hsr_top $(@D) $(THREADS) $(@D)/files.f constraints/hsr_top_100mhz.synth.sdc > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_top of release 3.0 failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

synth-lp: $(LP_PART_SYNTH)/hsr_part.v $(LP_TOP_SYNTH)/hsr_top.v

# the locked bench with the patches on the copy, at the grade's period
sim-lp: $(LP_DIR)/design.json
	@$(MAKE) --no-print-directory sim TOP_RTL="$$($(call grade_files,$(LP_DIR)/design.json) | tr '\n' ' ')" \
	  BENCH_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(LP_DIR)/design.json)" \
	  SIM_PERIOD=10.0 SIM_DIR=$(LP_DIR)/sim DESIGN_JSON=$(LP_DIR)/design.json

FAULT_CLEAR_PERIODS_lp := 10.0

.PHONY: lp-source synth-lp sim-lp

# Own checks, flat timing and records of release 3.0: those of the grade
# with the copy in build/lp, the layouts of the blocks hsr_part_100mhz_lp
# and hsr_top_100mhz_lp, the folders build/checks-lp and build/flat-lp and
# the records runs/budgets_lp.rst and runs/worst_paths_lp.rst.
LP_PART_LAYOUT := $(PNR_ROOT)/hsr_part_100mhz_lp
LP_TOP_LAYOUT := $(PNR_ROOT)/hsr_top_100mhz_lp
LP_CHECK_SETTINGS = $(subst TOP_ECO=grade100,TOP_ECO=lp,$(subst $(GRADE_TOP_LAYOUT)/,$(LP_TOP_LAYOUT)/,$(subst \
  TOP_LAYOUT=$(GRADE_TOP_LAYOUT) ,TOP_LAYOUT=$(LP_TOP_LAYOUT) ,$(subst $(GRADE_PART_LAYOUT)/,$(LP_PART_LAYOUT)/,$(GRADE_CHECK_SETTINGS)))))

$(addsuffix -lp,$(GRADE_CHECK_TARGETS)): %-lp:
	@$(MAKE) --no-print-directory $* $(LP_CHECK_SETTINGS)

$(addsuffix -lp,$(filter own-%,$(GRADE_CHECK_TARGETS))): $(LP_DIR)/design.json

lp-settings:
	@echo $(LP_CHECK_SETTINGS) | tr ' ' '\n'

.PHONY: $(addsuffix -lp,$(GRADE_CHECK_TARGETS)) lp-settings

# spare cells of both routed levels, of the placed partition, and the bad
# inputs made from the placed partition
LP_SPARE_DIR := $(SPARE_DIR)/lp

spare-check-lp: $(LP_PART_LAYOUT)/5_final.odb $(LP_TOP_LAYOUT)/5_final.odb
	@mkdir -p $(LP_SPARE_DIR)
	@status=0; \
	( $(call SPARE_RUN,$(LP_PART_LAYOUT)/5_final.odb,part,$(LP_SPARE_DIR)/hsr_part_spares.tsv,$(LP_SPARE_DIR)/part.log) ) || status=1; \
	( $(call SPARE_RUN,$(LP_TOP_LAYOUT)/5_final.odb,top,$(LP_SPARE_DIR)/hsr_top_spares.tsv,$(LP_SPARE_DIR)/top.log) ) || status=1; \
	exit $$status

spare-check-placed-lp: $(LP_PART_LAYOUT)/2_place.odb
	@mkdir -p $(LP_SPARE_DIR)
	@$(call SPARE_RUN,$<,part,,$(LP_SPARE_DIR)/part_placed.log)

spare-bad-inputs-lp: $(LP_PART_LAYOUT)/2_place.odb
	@$(MAKE) --no-print-directory spare-bad-inputs-grade100 SPARE_BAD_DB=$< SPARE_BAD_DIR=$(LP_SPARE_DIR)/bad

.PHONY: spare-check-lp spare-check-placed-lp spare-bad-inputs-lp

# floorplan and scan targets of the placed levels, and the stretched outline
layout-place-lp:
	@$(MAKE) --no-print-directory layout-place BLOCK=hsr_part_100mhz_lp

floorplan-check-lp:
	@$(MAKE) --no-print-directory layout-check BLOCK=hsr_part_100mhz_lp

LP_BAD_OUTLINE := $(BUILD)/floorplan-bad/outline-lp

floorplan-bad-outline-lp: $(LP_PART_LAYOUT)/2_place.odb
	@rm -rf $(LP_BAD_OUTLINE) && mkdir -p $(LP_BAD_OUTLINE)
	@for stage in 1_floorplan 2_place; do \
	  awk '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$$/ { $$8 = int($$8 * 1.1) } { print }' \
	    $(LP_PART_LAYOUT)/$$stage.def > $(LP_BAD_OUTLINE)/$$stage.def; \
	  ! cmp -s $(LP_PART_LAYOUT)/$$stage.def $(LP_BAD_OUTLINE)/$$stage.def || \
	    { echo "floorplan-bad-outline-lp: no rectangular DIEAREA in $$stage.def"; exit 2; }; \
	done
	@echo "floorplan check: hsr_part_100mhz_lp with a die a tenth taller"
	@status=0; \
	$(call flow_env,hsr_part_100mhz_lp) CHECK_FLOORPLAN_DEF=$(LP_BAD_OUTLINE)/1_floorplan.def \
	  CHECK_PLACED_DEF=$(LP_BAD_OUTLINE)/2_place.def $(PNR) $(FLOORPLAN_CHECK) > $(LP_BAD_OUTLINE)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(MISS: die area|check_floorplan|FLOW-FAIL)' $(LP_BAD_OUTLINE)/check_floorplan.log || true; \
	if [ $$status -ne 0 ] && grep -q '^MISS: die area' $(LP_BAD_OUTLINE)/check_floorplan.log; then \
	  echo "ok: the floorplan check fails on the stretched outline"; \
	else echo "MISS: the floorplan check reports no die-area miss on the stretched outline"; exit 1; fi

.PHONY: layout-place-lp floorplan-check-lp floorplan-bad-outline-lp

# equivalence of the placed partition with the patched RTL (its rules are
# made in the Makefile, after equiv_rules)
lp_part_rtl_list = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/hsr_part.json"))["files"]))'

equiv-part-lp: $(BUILD)/equiv/hsr_part_100mhz_lp/equivalent

# sign-off in CI: the bench, coverage and mutants on the patched copy, and
# the early runs, the partition's on its placement and the top's on its
# netlist against views of the placed partition
LP_CONFIGS := signoff/hsr_part_100mhz_lp.toml signoff/hsr_top_100mhz_lp.toml

signoff-ci-lp: $(LP_DIR)/design.json
	@for config in $(LP_CONFIGS); do $(SIGNOFF) validate $$config; done
	@status=0; \
	for config in $(LP_CONFIGS); do \
	  $(SIGNOFF_RUN) $$config --only $(SIGNOFF_CI_CHECKS) || status=1; \
	done; \
	exit $$status

signoff-early-lp: $(LP_PART_LAYOUT)/2_place.odb $(LP_TOP_SYNTH)/hsr_top.v
	@test -f $(LP_PART_LAYOUT)/views/done || \
	  $(MAKE) --no-print-directory layout-views BLOCK=hsr_part_100mhz_lp VIEW_SOURCE=2_place
	$(SIGNOFF_RUN) signoff/hsr_part_100mhz_lp.toml --early $(LP_PART_LAYOUT)/2_place.def
	$(SIGNOFF_RUN) signoff/hsr_top_100mhz_lp.toml --early $(LP_TOP_SYNTH)/hsr_top.v

.PHONY: equiv-part-lp signoff-ci-lp signoff-early-lp

# The partition's tree is built for power, so the 0.05 ns bound on the
# registers behind its ports, which the port budgets rest on, is checked on
# the final layout. The bad input asks for 0.01 ns, which no tree meets.
port-skew-lp: $(LP_PART_LAYOUT)/5_final.odb
	$(call flow_run,hsr_part_100mhz_lp,scripts/port_skew.tcl,$(LP_PART_LAYOUT)/logs/port_skew.log)
	@grep -E '^(ok|MISS) ' $(LP_PART_LAYOUT)/logs/port_skew.log

port-skew-bad-lp: $(LP_PART_LAYOUT)/5_final.odb
	@mkdir -p $(LP_PART_LAYOUT)/logs
	@if $(call flow_env,hsr_part_100mhz_lp) PORT_SKEW_MAX=0.01 $(PNR) scripts/port_skew.tcl \
	    > $(LP_PART_LAYOUT)/logs/port_skew_bad.log 2>&1; then \
	  echo "MISS port-skew-bad-lp: the check passed with a bound of 0.01 ns"; exit 1; fi
	@grep -q '^MISS ss' $(LP_PART_LAYOUT)/logs/port_skew_bad.log || \
	  { tail -5 $(LP_PART_LAYOUT)/logs/port_skew_bad.log; echo "FAIL port-skew-bad-lp: no miss reported"; exit 1; }
	@echo "PASS port-skew-bad-lp: $$(grep -m 1 '^MISS ss' $(LP_PART_LAYOUT)/logs/port_skew_bad.log)"

.PHONY: port-skew-lp port-skew-bad-lp

# The hand-off of release 3.0 reads the new blocks with the grade's
# constraint sets, lists the pins of both levels against release 2.2 with no
# difference allowed, adds a spare table for each level and the power table
# of both levels against 2.2.
LP_POWER_TABLE := $(LP_DIR)/power_against_2.2.tsv
LP_HANDOFF_SETTINGS = $(LP_CHECK_SETTINGS) HANDOFF_PART_BLOCK=hsr_part_100mhz_lp HANDOFF_TOP_BLOCK=hsr_top_100mhz_lp \
  HANDOFF_PART_SDC=hsr_part_100mhz HANDOFF_TOP_SDC=hsr_top_100mhz \
  HANDOFF_PIN_CHECK=against HANDOFF_PIN_RELEASE=2.2 HANDOFF_PIN_NONE=1 HANDOFF_SPARES=1 \
  HANDOFF_PIN_DEFS="$(ECO2_LAYOUT)/5_final.def $(PNR_ROOT)/hsr_part_100mhz/5_final.def" \
  HANDOFF_EXTRA="$(LP_POWER_TABLE):power_against_2.2.tsv"

handoff-lp handoff-arrival-lp handoff-bad-inputs-lp: %-lp:
	@$(MAKE) --no-print-directory $* $(LP_HANDOFF_SETTINGS)

.PHONY: handoff-lp handoff-arrival-lp handoff-bad-inputs-lp

# power of both levels against release 2.2, from the sign-off runs and the
# flow's reports on the final layouts
LP_SIGNOFF_DIR ?= $(BUILD)/signoff

$(LP_POWER_TABLE): scripts/power_table.py FORCE
	@for block in hsr_part_100mhz hsr_top_eco2 hsr_part_100mhz_lp hsr_top_100mhz_lp; do \
	  $(MAKE) --no-print-directory power-report POWER_BLOCK=$$block POWER_STAGE=5_final > /dev/null || exit 1; \
	done
	@mkdir -p $(@D)
	@$(PYTHON) scripts/power_table.py $@ \
	  partition:$(POWER_ROOT)/hsr_part_100mhz/5_final:$(LP_SIGNOFF_DIR)/hsr_part_100mhz/report.json:$(POWER_ROOT)/hsr_part_100mhz_lp/5_final:$(LP_SIGNOFF_DIR)/hsr_part_100mhz_lp/report.json \
	  top:$(POWER_ROOT)/hsr_top_eco2/5_final:$(LP_SIGNOFF_DIR)/hsr_top_100mhz_eco2/report.json:$(POWER_ROOT)/hsr_top_100mhz_lp/5_final:$(LP_SIGNOFF_DIR)/hsr_top_100mhz_lp/report.json

power-table-lp: $(LP_POWER_TABLE)

.PHONY: power-table-lp

# A configuration may not move the power figure off the locked workload.
# Neither configuration has a [power] table of its own. Copies of both that
# set another corner, window start or mode must each be refused by
# validation, with the message that names the key. A window end is not in
# the locked limits, so a copy of the partition's with one at 40,000 ns must
# fail the goal on workload_ns when run (lp-bad-power-window, which needs
# the routed partition).
LP_BAD_POWER_DIR := $(LP_DIR)/bad-power
LP_BAD_POWER_KEYS := corner:'"ss_100C_1v60"' from_ns:40000.0 mode:'"shift"'

lp-bad-power-config:
	@rm -rf $(LP_BAD_POWER_DIR) && mkdir -p $(LP_BAD_POWER_DIR)
	@status=0; \
	for config in $(LP_CONFIGS); do \
	  if grep -q '^\[power\]' $$config; then echo "FAIL lp-bad-power-config: $$config has a [power] table"; status=1; fi; \
	  for entry in $(LP_BAD_POWER_KEYS); do \
	    key=$${entry%%:*}; value=$${entry#*:}; name=$$(basename $$config .toml)_$$key; \
	    sed 's#^include = "signoff/#include = "$(abspath signoff)/#' $$config > $(LP_BAD_POWER_DIR)/$$name.toml; \
	    printf '\n[power]\n%s = %s\n' $$key "$$value" >> $(LP_BAD_POWER_DIR)/$$name.toml; \
	    if $(SIGNOFF) validate $(LP_BAD_POWER_DIR)/$$name.toml > $(LP_BAD_POWER_DIR)/$$name.log 2>&1; then \
	      echo "MISS lp-bad-power-config: $$name was accepted"; status=1; \
	    elif grep -q "power.$$key" $(LP_BAD_POWER_DIR)/$$name.log; then \
	      echo "PASS lp-bad-power-config: $$name refused: $$(tail -n 1 $(LP_BAD_POWER_DIR)/$$name.log | sed 's/^.*: power/power/')"; \
	    else \
	      echo "FAIL lp-bad-power-config: $$name failed without naming power.$$key"; cat $(LP_BAD_POWER_DIR)/$$name.log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# the window end on the routed partition, in make signoff
lp-bad-power-window: $(LP_PART_LAYOUT)/5_final.def
	@mkdir -p $(LP_BAD_POWER_DIR)
	@name=hsr_part_100mhz_lp_to_ns; \
	sed 's#^include = "signoff/#include = "$(abspath signoff)/#' signoff/hsr_part_100mhz_lp.toml > $(LP_BAD_POWER_DIR)/$$name.toml; \
	printf '\n[power]\nto_ns = 40000.0\n' >> $(LP_BAD_POWER_DIR)/$$name.toml; \
	if $(SIGNOFF_RUN) $(LP_BAD_POWER_DIR)/$$name.toml --only power,goals --out $(LP_BAD_POWER_DIR)/$$name \
	    > $(LP_BAD_POWER_DIR)/$$name.log 2>&1; then \
	  echo "MISS lp-bad-power-window: $$name passed its goals"; exit 1; \
	elif grep -q "fail workload_ns" $(LP_BAD_POWER_DIR)/$$name.log; then \
	  echo "PASS lp-bad-power-window: $$name fails its goals: $$(grep -m 1 "fail workload_ns" $(LP_BAD_POWER_DIR)/$$name.log | sed 's/^ *//' | cut -c1-100)"; \
	else \
	  echo "FAIL lp-bad-power-window: $$name failed without a workload_ns miss"; tail -n 8 $(LP_BAD_POWER_DIR)/$$name.log; exit 1; \
	fi

.PHONY: lp-bad-power-config lp-bad-power-window
