# Releases 4.0 to 4.2: the 100 MHz grade with the function of release 3.0
# on a compact top. The sources are the grade's patched copy (build/lp/src),
# copied to build/compact with the compact design descriptions; the
# netlists are those of the lp synthesis. Included by the Makefile after
# scripts/lp.mk.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PART_LAYOUT := $(PNR_ROOT)/hsr_part_100mhz_compact
COMPACT_TOP_LAYOUT := $(PNR_ROOT)/hsr_top_100mhz_compact
COMPACT_CONFIGS := signoff/hsr_part_100mhz_compact.toml signoff/hsr_top_100mhz_compact.toml

$(COMPACT_DIR)/source.sum: $(LP_DIR)/design.json FORCE
	$(call stamp,$(LP_DIR)/source.sum scripts/compact_design.py,compact source)

$(COMPACT_DIR)/design.json: $(COMPACT_DIR)/source.sum
	@echo "compact: copy of the grade's sources in $(COMPACT_SRC)"
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@cp -r $(LP_SRC)/. $(COMPACT_SRC)/
	@$(PYTHON) scripts/compact_design.py $(LP_DIR) $(COMPACT_SRC) $(COMPACT_DIR)

$(COMPACT_DIR)/hsr_part.json: $(COMPACT_DIR)/design.json

compact-source: $(COMPACT_DIR)/design.json

# the lp synthesis, which the compact blocks read
synth-compact: synth-lp

.PHONY: compact-source synth-compact

# Own checks, flat timing and records of the compact blocks: those of the grade
# with the copy in build/compact, the layouts of the new blocks, the
# folders build/checks-compact and build/flat-compact and the records
# runs/budgets_compact.rst and runs/worst_paths_compact.rst.
COMPACT_CHECK_SETTINGS = $(subst TOP_ECO=lp,TOP_ECO=compact,$(subst $(LP_TOP_LAYOUT),$(COMPACT_TOP_LAYOUT),$(subst \
  $(LP_PART_LAYOUT),$(COMPACT_PART_LAYOUT),$(LP_CHECK_SETTINGS))))

$(addsuffix -compact,$(GRADE_CHECK_TARGETS)): %-compact:
	@$(MAKE) --no-print-directory $* $(COMPACT_CHECK_SETTINGS)

$(addsuffix -compact,$(filter own-%,$(GRADE_CHECK_TARGETS))): $(COMPACT_DIR)/design.json

compact-settings:
	@echo $(COMPACT_CHECK_SETTINGS) | tr ' ' '\n'

.PHONY: $(addsuffix -compact,$(GRADE_CHECK_TARGETS)) compact-settings

# spare cells of both routed levels, of the placed partition, and the bad
# inputs made from the placed partition
COMPACT_SPARE_DIR := $(SPARE_DIR)/compact

spare-check-compact: $(COMPACT_PART_LAYOUT)/5_final.odb $(COMPACT_TOP_LAYOUT)/5_final.odb
	@mkdir -p $(COMPACT_SPARE_DIR)
	@status=0; \
	( $(call SPARE_RUN,$(COMPACT_PART_LAYOUT)/5_final.odb,part,$(COMPACT_SPARE_DIR)/hsr_part_spares.tsv,$(COMPACT_SPARE_DIR)/part.log) ) || status=1; \
	( $(call SPARE_RUN,$(COMPACT_TOP_LAYOUT)/5_final.odb,top,$(COMPACT_SPARE_DIR)/hsr_top_spares.tsv,$(COMPACT_SPARE_DIR)/top.log) ) || status=1; \
	exit $$status

spare-check-placed-compact: $(COMPACT_PART_LAYOUT)/2_place.odb
	@mkdir -p $(COMPACT_SPARE_DIR)
	@$(call SPARE_RUN,$<,part,,$(COMPACT_SPARE_DIR)/part_placed.log)

spare-bad-inputs-compact: $(COMPACT_PART_LAYOUT)/2_place.odb
	@$(MAKE) --no-print-directory spare-bad-inputs-grade100 SPARE_BAD_DB=$< SPARE_BAD_DIR=$(COMPACT_SPARE_DIR)/bad

.PHONY: spare-check-compact spare-check-placed-compact spare-bad-inputs-compact

# Floorplan checks. Each block's floorplan stage is checked before any
# placement (the die-area goal, the partition's 50% start, channels and
# the top's aspect ratio), then the placed partition with its scan chains.
# The top's floorplan reads the views of the routed partition, which takes
# about a minute.
layout-place-compact:
	@$(MAKE) --no-print-directory layout-place BLOCK=hsr_part_100mhz_compact

# $(call compact_floorplan_check,BLOCK,LOG,EXTRA_ENV)
compact_floorplan_check = $(call flow_env,$(1)) CHECK_STAGE=floorplan $(3) $(PNR) $(FLOORPLAN_CHECK) > $(2) 2>&1

floorplan-check-compact: $(COMPACT_PART_LAYOUT)/2_place.odb $(COMPACT_TOP_LAYOUT)/1_floorplan.odb
	@status=0; \
	$(foreach block,hsr_part_100mhz_compact hsr_top_100mhz_compact, \
	  echo "floorplan check: $(block), floorplan stage"; \
	  log=$(PNR_ROOT)/$(block)/logs/check_floorplan_stage.log; \
	  $(call compact_floorplan_check,$(block),$$log,) || status=1; \
	  grep -E '^(ok|MISS|check_floorplan):' $$log || tail -n 5 $$log;) \
	$(MAKE) --no-print-directory layout-check BLOCK=hsr_part_100mhz_compact || status=1; \
	exit $$status

# $(call compact_bad_outline,BLOCK,FIELD,SCALE,MISS_LINE): the block's
# floorplan with one field of its DIEAREA scaled, which the check must fail
# with the given line
compact_bad_outline = bad=$(COMPACT_BAD_OUTLINE)/$(1).def; log=$(COMPACT_BAD_OUTLINE)/$(1).log; \
  awk -v field=$(2) -v scale=$(3) '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$$/ { $$field = int($$field * scale) } { print }' \
    $(PNR_ROOT)/$(1)/1_floorplan.def > $$bad; \
  if cmp -s $(PNR_ROOT)/$(1)/1_floorplan.def $$bad; then \
    echo "FAIL floorplan-bad-outline-compact: no rectangular DIEAREA in $(1)'s floorplan"; status=1; \
  else \
    echo "floorplan check: $(1) with its die stretched by $(3)"; \
    if $(call compact_floorplan_check,$(1),$$log,CHECK_FLOORPLAN_DEF=$$bad); then \
      echo "MISS: the floorplan check passed $(1)'s stretched outline"; status=1; \
    elif grep -q "^MISS: $(4)" $$log; then \
      echo "ok: the floorplan check fails on $(1)'s stretched outline: $$(grep -m 1 "^MISS: $(4)" $$log)"; \
    else \
      echo "MISS: the floorplan check failed $(1)'s stretched outline without a '$(4)' line"; tail -n 5 $$log; status=1; \
    fi; \
  fi;

# Stretched outlines: the partition a tenth taller, which the die-area line
# must miss, and the top a sixth wider, which the aspect-ratio line must miss.
COMPACT_BAD_OUTLINE := $(BUILD)/floorplan-bad/outline-compact

floorplan-bad-outline-compact: $(COMPACT_PART_LAYOUT)/1_floorplan.odb $(COMPACT_TOP_LAYOUT)/1_floorplan.odb
	@rm -rf $(COMPACT_BAD_OUTLINE) && mkdir -p $(COMPACT_BAD_OUTLINE)
	@status=0; \
	$(foreach entry,hsr_part_100mhz_compact:8:1.1:die_area hsr_top_100mhz_compact:7:1.17:die_aspect_ratio, \
	  $(call compact_bad_outline,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry))),$(subst _, ,$(word 4,$(subst :, ,$(entry)))))) \
	exit $$status

.PHONY: layout-place-compact floorplan-check-compact floorplan-bad-outline-compact

# equivalence of the placed partition with the grade's RTL (its rules are
# made in the Makefile, after equiv_rules)
compact_part_rtl_list = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(COMPACT_DIR)/hsr_part.json"))["files"]))'

equiv-part-compact: $(BUILD)/equiv/hsr_part_100mhz_compact/equivalent

# sign-off in CI: the bench, coverage and mutants on the copy, and the
# early runs, the partition's on its placement and the top's on its netlist
# against views of the partition
signoff-ci-compact: $(COMPACT_DIR)/design.json
	@for config in $(COMPACT_CONFIGS); do $(SIGNOFF) validate $$config; done
	@status=0; \
	for config in $(COMPACT_CONFIGS); do \
	  $(SIGNOFF_RUN) $$config --only $(SIGNOFF_CI_CHECKS) || status=1; \
	done; \
	exit $$status

signoff-early-compact: $(COMPACT_PART_LAYOUT)/2_place.odb $(LP_TOP_SYNTH)/hsr_top.v $(COMPACT_DIR)/design.json
	@test -f $(COMPACT_PART_LAYOUT)/views/done || \
	  $(MAKE) --no-print-directory layout-views BLOCK=hsr_part_100mhz_compact VIEW_SOURCE=2_place
	$(SIGNOFF_RUN) signoff/hsr_part_100mhz_compact.toml --early $(COMPACT_PART_LAYOUT)/2_place.def
	$(SIGNOFF_RUN) signoff/hsr_top_100mhz_compact.toml --early $(LP_TOP_SYNTH)/hsr_top.v

.PHONY: equiv-part-compact signoff-ci-compact signoff-early-compact

# the 0.05 ns bound on the registers behind the partition's ports, and its
# bad input at 0.01 ns
port-skew-compact: $(COMPACT_PART_LAYOUT)/5_final.odb
	$(call flow_run,hsr_part_100mhz_compact,scripts/port_skew.tcl,$(COMPACT_PART_LAYOUT)/logs/port_skew.log)
	@grep -E '^(ok|MISS) ' $(COMPACT_PART_LAYOUT)/logs/port_skew.log

port-skew-bad-compact: $(COMPACT_PART_LAYOUT)/5_final.odb
	@mkdir -p $(COMPACT_PART_LAYOUT)/logs
	@if $(call flow_env,hsr_part_100mhz_compact) PORT_SKEW_MAX=0.01 $(PNR) scripts/port_skew.tcl \
	    > $(COMPACT_PART_LAYOUT)/logs/port_skew_bad.log 2>&1; then \
	  echo "MISS port-skew-bad-compact: the check passed with a bound of 0.01 ns"; exit 1; fi
	@grep -q '^MISS ss' $(COMPACT_PART_LAYOUT)/logs/port_skew_bad.log || \
	  { tail -5 $(COMPACT_PART_LAYOUT)/logs/port_skew_bad.log; echo "FAIL port-skew-bad-compact: no miss reported"; exit 1; }
	@echo "PASS port-skew-bad-compact: $$(grep -m 1 '^MISS ss' $(COMPACT_PART_LAYOUT)/logs/port_skew_bad.log)"

.PHONY: port-skew-compact port-skew-bad-compact

# Hold fixes at the end point or after the fork: the check on both final
# layouts, and its bad inputs, each of which it must fail: a delay cell
# ahead of all loads of a net that forks to a setup-critical load, on the
# placed partition, and a delay cell on res_ready's trunk, on the routed top.
hold-rule-compact: $(COMPACT_PART_LAYOUT)/5_final.odb $(COMPACT_TOP_LAYOUT)/5_final.odb
	@status=0; \
	$(foreach block,hsr_part_100mhz_compact hsr_top_100mhz_compact, \
	  log=$(PNR_ROOT)/$(block)/logs/hold_rule.log; mkdir -p $(PNR_ROOT)/$(block)/logs; \
	  $(call flow_env,$(block)) HOLD_RULE_STAGE=5_final $(PNR) scripts/hold_rule.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(ok|MISS|hold rule:|FLOW-FAIL)' $$log | head -n 12;) \
	exit $$status

# $(call hold_rule_bad,BLOCK,STAGE,KIND)
define hold_rule_bad
	@mkdir -p $(PNR_ROOT)/$(1)/logs
	@log=$(PNR_ROOT)/$(1)/logs/hold_rule_bad_$(3).log; \
	if $(call flow_env,$(1)) HOLD_RULE_STAGE=$(2) HOLD_RULE_BAD=$(3) $(PNR) scripts/hold_rule.tcl > $$log 2>&1; then \
	  echo "MISS hold-rule-bad: the check passed $(1) at $(2) with a bad $(3) input"; exit 1; \
	elif grep -q '^MISS bad_$(3)_hold' $$log; then \
	  echo "PASS hold-rule-bad: $(1) at $(2), bad $(3) input: $$(grep -m 1 '^MISS bad_$(3)_hold' $$log | cut -c1-160)"; \
	else \
	  tail -n 5 $$log; echo "FAIL hold-rule-bad: $(1) at $(2) failed without naming the bad $(3) cell"; exit 1; \
	fi
endef

hold-rule-bad-fork-compact: $(COMPACT_PART_LAYOUT)/2_place.odb
	$(call hold_rule_bad,hsr_part_100mhz_compact,2_place,fork)

hold-rule-bad-trunk-compact: $(COMPACT_TOP_LAYOUT)/5_final.odb
	$(call hold_rule_bad,hsr_top_100mhz_compact,5_final,trunk)

.PHONY: hold-rule-compact hold-rule-bad-fork-compact hold-rule-bad-trunk-compact

# The hand-off of this line is held against release 4.0, whose layouts
# and sign-off reports are built from its own commit (scripts/release40.mk).
COMPACT_REF := 4.0
COMPACT_REF_PNR := $(RELEASE40_PNR)
COMPACT_REF_POWER := $(RELEASE40_SRC)/build/power
COMPACT_REF_SIGNOFF := $(RELEASE40_SRC)/build/signoff

# Area of the top by strip and unit, for the reference release and this
# one at placement and at the end, into build/compact/area
# (scripts/strip_area.tcl).
COMPACT_AREA_DIR := $(COMPACT_DIR)/area

compact-area: $(COMPACT_TOP_LAYOUT)/5_final.odb
	@test -f $(COMPACT_REF_PNR)/hsr_top_100mhz_compact/5_final.def || \
	  { echo "compact-area: release $(COMPACT_REF)'s layout is missing, run make release40-layouts"; exit 1; }
	@mkdir -p $(COMPACT_AREA_DIR)
	@for entry in reference:2_place reference:5_final current:2_place current:5_final; do \
	  name=$${entry%%:*}; stage=$${entry#*:}; \
	  if [ $$name = reference ]; then root=$(COMPACT_REF_PNR); else root=$(PNR_ROOT); fi; \
	  $(call flow_env,hsr_top_100mhz_compact) STRIP_DEF=$$root/hsr_top_100mhz_compact/$$stage.def STRIP_TSV=$(COMPACT_AREA_DIR)/$$name.$$stage.tsv \
	    $(PNR) scripts/strip_area.tcl > $(COMPACT_AREA_DIR)/$$name.$$stage.log 2>&1 || \
	    { tail -n 5 $(COMPACT_AREA_DIR)/$$name.$$stage.log; exit 1; }; \
	  echo "compact-area: $(COMPACT_AREA_DIR)/$$name.$$stage.tsv"; \
	done

.PHONY: compact-area

# The hand-off reads the compact blocks with the grade's constraint sets,
# lists the pins of both levels against the reference release, adds a spare
# table for each level, and the power and area tables against it.
COMPACT_POWER_TABLE := $(COMPACT_DIR)/power_against_$(COMPACT_REF).tsv
COMPACT_AREA_TABLE := $(COMPACT_DIR)/area_against_$(COMPACT_REF).tsv
# COMPACT_PIN_ORDER=0 writes the package where pins change their order, which
# the order check then leaves to its own run.
COMPACT_PIN_ORDER ?= 1
COMPACT_HANDOFF_SETTINGS = $(COMPACT_CHECK_SETTINGS) HANDOFF_PART_BLOCK=hsr_part_100mhz_compact \
  HANDOFF_TOP_BLOCK=hsr_top_100mhz_compact HANDOFF_PART_SDC=hsr_part_100mhz HANDOFF_TOP_SDC=hsr_top_100mhz \
  HANDOFF_PIN_CHECK=against HANDOFF_PIN_RELEASE=$(COMPACT_REF) HANDOFF_PIN_ORDER=$(COMPACT_PIN_ORDER) HANDOFF_SPARES=1 \
  HANDOFF_PIN_DEFS="$(COMPACT_REF_PNR)/hsr_top_100mhz_compact/5_final.def $(COMPACT_REF_PNR)/hsr_part_100mhz_compact/5_final.def" \
  HANDOFF_EXTRA="$(COMPACT_POWER_TABLE):power_against_$(COMPACT_REF).tsv $(COMPACT_AREA_TABLE):area_against_$(COMPACT_REF).tsv"

handoff-compact handoff-arrival-compact handoff-bad-inputs-compact: %-compact:
	@$(MAKE) --no-print-directory $* $(COMPACT_HANDOFF_SETTINGS)

# the clock arrival of both releases side by side, from the arrival logs of
# their hand-offs (make handoff-arrival-lp and handoff-arrival-compact)
COMPACT_ARRIVAL_TABLE := $(BUILD)/handoff-logs-compact/arrival_against_3.0.tsv

compact-arrival-table:
	@status=0; \
	{ echo "# generated by make compact-arrival-table from the arrival logs of the hand-offs of releases 3.0 and 4.0"; \
	  printf 'corner\tclock\trelease_3.0_late_ns\trelease_4.0_late_ns\tchange_ns\n'; } > $(COMPACT_ARRIVAL_TABLE); \
	for corner in ss tt ff; do \
	  for clock in clk cfg_clk; do \
	    before=$$(awk -v c=$$clock: '$$1 == "arrival" && $$3 == c { print $$4 }' $(BUILD)/handoff-logs-lp/arrival.$$corner.log 2>/dev/null); \
	    after=$$(awk -v c=$$clock: '$$1 == "arrival" && $$3 == c { print $$4 }' $(BUILD)/handoff-logs-compact/arrival.$$corner.log 2>/dev/null); \
	    if [ -z "$$before" ] || [ -z "$$after" ]; then echo "compact-arrival-table: no $$clock arrival at $$corner in one of the logs"; status=1; continue; fi; \
	    awk -v c=$$corner -v k=$$clock -v b=$$before -v a=$$after 'BEGIN { printf "%s\t%s\t%s\t%s\t%+.3f\n", c, k, b, a, a - b }' >> $(COMPACT_ARRIVAL_TABLE); \
	  done; \
	done; \
	cat $(COMPACT_ARRIVAL_TABLE); exit $$status

.PHONY: handoff-compact handoff-arrival-compact handoff-bad-inputs-compact compact-arrival-table

# power of both levels against the reference release, from the sign-off
# runs and the flow's reports on the final layouts (the reference's in its
# own tree, from make release40-signoff)
COMPACT_SIGNOFF_DIR ?= $(BUILD)/signoff
COMPACT_RELEASE ?= 4.2

$(COMPACT_POWER_TABLE): scripts/power_table.py FORCE
	@for block in hsr_part_100mhz_compact hsr_top_100mhz_compact; do \
	  $(MAKE) --no-print-directory -C $(RELEASE40_SRC) power-report POWER_BLOCK=$$block POWER_STAGE=5_final > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory power-report POWER_BLOCK=$$block POWER_STAGE=5_final > /dev/null || exit 1; \
	done
	@mkdir -p $(@D)
	@$(PYTHON) scripts/power_table.py $@ --releases=$(COMPACT_REF),$(COMPACT_RELEASE) \
	  partition:$(COMPACT_REF_POWER)/hsr_part_100mhz_compact/5_final:$(COMPACT_REF_SIGNOFF)/hsr_part_100mhz_compact/report.json:$(POWER_ROOT)/hsr_part_100mhz_compact/5_final:$(COMPACT_SIGNOFF_DIR)/hsr_part_100mhz_compact/report.json \
	  top:$(COMPACT_REF_POWER)/hsr_top_100mhz_compact/5_final:$(COMPACT_REF_SIGNOFF)/hsr_top_100mhz_compact/report.json:$(POWER_ROOT)/hsr_top_100mhz_compact/5_final:$(COMPACT_SIGNOFF_DIR)/hsr_top_100mhz_compact/report.json

power-table-compact: $(COMPACT_POWER_TABLE)

.PHONY: power-table-compact

# the area table of the hand-off, from the final layouts of both releases
$(COMPACT_AREA_TABLE): scripts/area_table.py compact-area
	@$(PYTHON) scripts/area_table.py $(COMPACT_AREA_DIR)/reference.5_final.tsv \
	  $(COMPACT_AREA_DIR)/current.5_final.tsv $@ release_$(COMPACT_REF) release_$(COMPACT_RELEASE)

area-table-compact: $(COMPACT_AREA_TABLE)

.PHONY: area-table-compact

# The compact configurations set no power figure of their own either:
# release 3.0's check on copies of them.
compact-bad-power-config:
	@$(MAKE) --no-print-directory lp-bad-power-config LP_CONFIGS="$(COMPACT_CONFIGS)"

.PHONY: compact-bad-power-config

# Global-route overflow of both routed levels by strip, and its pictures for
# doc/images, from the route stage's congestion reports. The inputs are
# checked rather than made, so that make never starts a layout stage here.
COMPACT_PART_WH := 466.9,448.8
COMPACT_SRAM_WH := 479.78,397.5

compact-congestion:
	@for input in $(COMPACT_PART_LAYOUT)/4_route.def $(COMPACT_PART_LAYOUT)/reports/4_route.congestion.rpt \
	    $(COMPACT_TOP_LAYOUT)/4_route.def $(COMPACT_TOP_LAYOUT)/reports/4_route.congestion.rpt; do \
	  test -f $$input || { echo "FAIL compact-congestion: $$input not found"; exit 1; }; \
	done
	@mkdir -p doc/images $(COMPACT_DIR)
	@$(PYTHON) scripts/congestion_strips.py $(COMPACT_TOP_LAYOUT)/4_route.def $(COMPACT_TOP_LAYOUT)/reports/4_route.congestion.rpt \
	  $(COMPACT_PART_WH) $(COMPACT_SRAM_WH) $(COMPACT_DIR)/congestion_top.tsv | grep -v ' 0 edges'
	@$(PYTHON) scripts/congestion_map.py $(COMPACT_PART_LAYOUT)/4_route.def $(COMPACT_PART_LAYOUT)/reports/4_route.congestion.rpt \
	  700 doc/images/hsr_part_100mhz_compact_congestion.png
	@$(PYTHON) scripts/congestion_map.py $(COMPACT_TOP_LAYOUT)/4_route.def $(COMPACT_TOP_LAYOUT)/reports/4_route.congestion.rpt \
	  1400 doc/images/hsr_top_100mhz_compact_congestion.png hsr_part:$(COMPACT_PART_WH) \
	  sky130_sram_1kbyte_1rw1r_32x256_8:$(COMPACT_SRAM_WH)

.PHONY: compact-congestion

# the nets on the top's over-capacity edges in the middle strip over
# u_part2, counted by the register that roots each buffer chain
COMPACT_ROOTS_WINDOW ?= 1000 440 1400 640

compact-congestion-roots:
	@for input in $(COMPACT_TOP_LAYOUT)/reports/4_route.congestion.rpt $(COMPACT_TOP_LAYOUT)/4_route.v; do \
	  test -f $$input || { echo "FAIL compact-congestion-roots: $$input not found"; exit 1; }; \
	done
	@$(PYTHON) scripts/congestion_roots.py $(COMPACT_TOP_LAYOUT)/reports/4_route.congestion.rpt \
	  $(COMPACT_TOP_LAYOUT)/4_route.v $(COMPACT_ROOTS_WINDOW)

.PHONY: compact-congestion-roots

# the top's clock leaves, for doc/images, from its final DEF
COMPACT_LEAF_LEFS := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(COMPACT_TOP_LAYOUT)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(COMPACT_PART_LAYOUT)/views/hsr_part.lef

compact-leaf-map:
	@for input in $(COMPACT_TOP_LAYOUT)/5_final.def $(COMPACT_LEAF_LEFS); do \
	  test -f $$input || { echo "FAIL compact-leaf-map: $$input not found"; exit 1; }; \
	done
	@mkdir -p doc/images $(COMPACT_DIR)
	@$(PYTHON) scripts/leaf_map.py hsr_top_100mhz_compact $(COMPACT_TOP_LAYOUT)/5_final.def 1600 \
	  doc/images/hsr_top_100mhz_compact_leaves.png $(COMPACT_LEAF_LEFS) 2>&1 | tee $(COMPACT_DIR)/leaf_map.txt

.PHONY: compact-leaf-map
