# The 100 MHz grade: the 1.1 copy of the sources with the grade's own
# patch, which touches the RTL and the design descriptions only. Included
# by the Makefile after scripts/eco1.mk.

GRADE_DIR := $(BUILD)/grade100
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCH := grade/grade100.patch

# patched copy of the 1.1 copy and of the partition's description
$(GRADE_DIR)/source.sum: $(ECO1_DIR)/design.json FORCE
	$(call stamp,$(ECO1_DIR)/source.sum designs/hsr_part.json $(GRADE_PATCH) scripts/grade_design.py,grade100 source)

$(GRADE_DIR)/design.json: $(GRADE_DIR)/source.sum
	@echo "grade100: patched copy in $(GRADE_SRC)"
	@if grep -E '^\+\+\+ b/(tb|model)/' $(GRADE_PATCH); then echo "grade100: the patch touches the bench or model"; exit 1; fi
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)/designs
	@cp -r $(ECO1_SRC)/. $(GRADE_SRC)/
	@cp designs/hsr_part.json $(GRADE_SRC)/designs/
	@patch -p1 --forward --no-backup-if-mismatch -r - -s -d $(GRADE_SRC) < $(GRADE_PATCH) || \
	  { echo "grade100: $(GRADE_PATCH) does not apply to the 1.1 copy"; exit 1; }
	@$(PYTHON) scripts/grade_design.py $(GRADE_SRC) $(GRADE_DIR)

$(GRADE_DIR)/hsr_part.json: $(GRADE_DIR)/design.json

grade100-source: $(GRADE_DIR)/design.json

# the bench and model of the grade copy are those of the 1.1 copy
grade100-bench-equal: $(GRADE_DIR)/design.json
	@cd $(ECO1_SRC) && find tb model -type f | sort | xargs sha256sum > $(abspath $(GRADE_DIR))/bench.eco1.sha256
	@cd $(GRADE_SRC) && find tb model -type f | sort | xargs sha256sum > $(abspath $(GRADE_DIR))/bench.grade100.sha256
	@cat $(GRADE_DIR)/bench.grade100.sha256
	@cmp -s $(GRADE_DIR)/bench.eco1.sha256 $(GRADE_DIR)/bench.grade100.sha256 && \
	  echo "PASS grade100 bench: tb/ and model/ of the grade copy equal those of the 1.1 copy" || \
	  { echo "FAIL grade100 bench: tb/ or model/ differ from the 1.1 copy"; \
	    diff $(GRADE_DIR)/bench.eco1.sha256 $(GRADE_DIR)/bench.grade100.sha256; exit 1; }

# synthesis of both grade levels with the grade's constraint sets
GRADE_PART_SYNTH := $(BUILD)/synth/hsr_part_100mhz
GRADE_TOP_SYNTH := $(BUILD)/synth/hsr_top_100mhz
grade_files = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)

$(GRADE_PART_SYNTH)/synth.sum: $(GRADE_DIR)/design.json FORCE
	$(call stamp,$(GRADE_DIR)/source.sum constraints/hsr_part_100mhz.func.sdc constraints/hsr_part_100mhz.synth.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(GRADE_TOP_SYNTH)/synth.sum: $(GRADE_DIR)/design.json FORCE
	$(call stamp,$(GRADE_DIR)/source.sum constraints/hsr_top_100mhz.func.sdc constraints/hsr_top_100mhz.synth.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(GRADE_PART_SYNTH)/hsr_part.v: $(GRADE_PART_SYNTH)/synth.sum
	@echo "synthesis: hsr_part of the 100 MHz grade"
	@$(call grade_files,$(GRADE_DIR)/hsr_part.json) > $(@D)/files.f
	@$(SYNTH) hsr_part $(@D) $(THREADS) $(@D)/files.f constraints/hsr_part_100mhz.synth.sdc > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_part of the grade failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

$(GRADE_TOP_SYNTH)/hsr_top.v: $(GRADE_TOP_SYNTH)/synth.sum
	@echo "synthesis: hsr_top of the 100 MHz grade"
	@$(call grade_files,$(GRADE_DIR)/design.json) > $(@D)/files.f
	@$(SYNTH) hsr_top $(@D) $(THREADS) $(@D)/files.f constraints/hsr_top_100mhz.synth.sdc > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_top of the grade failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

synth-grade100: $(GRADE_PART_SYNTH)/hsr_part.v $(GRADE_TOP_SYNTH)/hsr_top.v

# the locked bench on the grade copy, at the grade's period
sim-grade100: $(GRADE_DIR)/design.json
	@$(MAKE) --no-print-directory sim TOP_RTL="$$($(call grade_files,$(GRADE_DIR)/design.json) | tr '\n' ' ')" \
	  BENCH_FILES="$(addprefix $(GRADE_SRC)/,model/hsr_model_pkg.sv tb/hsr_tb_pkg.sv tb/hsr_tb.sv)" \
	  SIM_PERIOD=10.0 SIM_DIR=$(GRADE_DIR)/sim DESIGN_JSON=$(GRADE_DIR)/design.json

.PHONY: grade100-source grade100-bench-equal synth-grade100 sim-grade100

# the grade's part of CI
GRADE_CONFIGS := signoff/hsr_part_100mhz.toml signoff/hsr_top_100mhz.toml

signoff-ci-grade100: grade100-bench-equal
	@for config in $(GRADE_CONFIGS); do $(SIGNOFF) validate $$config; done
	@status=0; \
	for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF_RUN) $$config --only $(SIGNOFF_CI_CHECKS) || status=1; \
	done; \
	exit $$status

layout-place-grade100:
	@$(MAKE) --no-print-directory layout-place BLOCK=hsr_part_100mhz

# floorplan and scan targets of the placed grade partition, held to its own limits
floorplan-check-grade100:
	@$(MAKE) --no-print-directory layout-check BLOCK=hsr_part_100mhz

# The bad input stretches the die of both DEFs by a tenth in y, over the
# outline goal, and passes only where the check reports that miss.
GRADE_BAD_OUTLINE := $(BUILD)/floorplan-bad/outline-grade100

floorplan-bad-outline-grade100: $(PNR_ROOT)/hsr_part_100mhz/2_place.odb
	@rm -rf $(GRADE_BAD_OUTLINE) && mkdir -p $(GRADE_BAD_OUTLINE)
	@for stage in 1_floorplan 2_place; do \
	  awk '/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$$/ { $$8 = int($$8 * 1.1) } { print }' \
	    $(PNR_ROOT)/hsr_part_100mhz/$$stage.def > $(GRADE_BAD_OUTLINE)/$$stage.def; \
	  ! cmp -s $(PNR_ROOT)/hsr_part_100mhz/$$stage.def $(GRADE_BAD_OUTLINE)/$$stage.def || \
	    { echo "floorplan-bad-outline-grade100: no rectangular DIEAREA in $$stage.def"; exit 2; }; \
	done
	@echo "floorplan check: hsr_part_100mhz with a die a tenth taller"
	@status=0; \
	$(call flow_env,hsr_part_100mhz) CHECK_FLOORPLAN_DEF=$(GRADE_BAD_OUTLINE)/1_floorplan.def \
	  CHECK_PLACED_DEF=$(GRADE_BAD_OUTLINE)/2_place.def $(PNR) $(FLOORPLAN_CHECK) > $(GRADE_BAD_OUTLINE)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(MISS: die area|check_floorplan|FLOW-FAIL)' $(GRADE_BAD_OUTLINE)/check_floorplan.log || true; \
	if [ $$status -ne 0 ] && grep -q '^MISS: die area' $(GRADE_BAD_OUTLINE)/check_floorplan.log; then \
	  echo "ok: the floorplan check fails on the stretched outline"; \
	else echo "MISS: the floorplan check reports no die-area miss on the stretched outline"; exit 1; fi

# the top's early run times the grade partition by views of its placed
# netlist where no routed one exists
signoff-early-grade100: $(PNR_ROOT)/hsr_part_100mhz/2_place.odb $(GRADE_TOP_SYNTH)/hsr_top.v
	@test -f $(PNR_ROOT)/hsr_part_100mhz/views/done || \
	  $(MAKE) --no-print-directory layout-views BLOCK=hsr_part_100mhz VIEW_SOURCE=2_place
	$(SIGNOFF_RUN) signoff/hsr_part_100mhz.toml --early $(PNR_ROOT)/hsr_part_100mhz/2_place.def
	$(SIGNOFF_RUN) signoff/hsr_top_100mhz.toml --early $(GRADE_TOP_SYNTH)/hsr_top.v

.PHONY: signoff-ci-grade100 layout-place-grade100 floorplan-check-grade100 floorplan-bad-outline-grade100 \
  signoff-early-grade100

# flat timing of both grade levels as placed, before routing, on the
# placement's parasitics and ideal clocks
GRADE_PLACED_INPUTS := $(PNR_ROOT)/hsr_part_100mhz/2_place.odb $(PNR_ROOT)/hsr_top_100mhz/2_place.odb flow/stages/placed_spef.tcl

flat-placed-grade100: $(GRADE_PLACED_INPUTS)
	$(call flow_run,hsr_part_100mhz,flow/stages/placed_spef.tcl,$(PNR_ROOT)/hsr_part_100mhz/logs/placed_spef.log)
	$(call flow_run,hsr_top_100mhz,flow/stages/placed_spef.tcl,$(PNR_ROOT)/hsr_top_100mhz/logs/placed_spef.log)
	@$(MAKE) --no-print-directory flat-timing TOP_ECO=grade100 FLAT_DIR=$(BUILD)/flat-grade100-placed \
	  FLAT_TOP=$(PNR_ROOT)/hsr_top_100mhz/placed/2_place FLAT_PART=$(PNR_ROOT)/hsr_part_100mhz/placed/2_place \
	  FLAT_SDC=constraints/hsr_top_100mhz.func.sdc FLAT_PART_SDC=constraints/hsr_part_100mhz.func.sdc FLAT_IDEAL_CLOCKS=1

.PHONY: flat-placed-grade100

# flat timing of both grade levels at global route, on the global router's
# parasitics after its repair and on the built clock trees
GRADE_GRT_INPUTS := $(PNR_ROOT)/hsr_part_100mhz/4_route.odb $(PNR_ROOT)/hsr_top_100mhz/4_route.odb

flat-grt-grade100: $(GRADE_GRT_INPUTS)
	@$(MAKE) --no-print-directory flat-timing TOP_ECO=grade100 FLAT_DIR=$(BUILD)/flat-grade100-grt \
	  FLAT_TOP=$(PNR_ROOT)/hsr_top_100mhz/grt/4_grt FLAT_PART=$(PNR_ROOT)/hsr_part_100mhz/grt/4_grt \
	  FLAT_SDC=constraints/hsr_top_100mhz.func.sdc FLAT_PART_SDC=constraints/hsr_part_100mhz.func.sdc

.PHONY: flat-grt-grade100
