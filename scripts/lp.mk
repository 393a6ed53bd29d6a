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

# equivalence of the placed partition with the patched RTL
lp_part_rtl_list = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DIR)/hsr_part.json"))["files"]))'
$(eval $(call equiv_rules,hsr_part_100mhz_lp,hsr_part_100mhz_lp,$(LP_PART_SYNTH),lp_part_rtl_list,$(LP_DIR)/design.json))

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
