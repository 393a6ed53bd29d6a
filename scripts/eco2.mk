# Release 2.2: the CTRL lock, made in metal and via layers alone on the
# routed grade top of release 2.1. Included by the Makefile after
# scripts/grade100.mk and scripts/fault_clear.mk.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_SYNTH := $(BUILD)/synth/hsr_top_eco2

# patched copy of the grade copy
$(ECO2_DIR)/source.sum: $(GRADE_DIR)/design.json FORCE
	$(call stamp,$(GRADE_DIR)/source.sum $(ECO2_PATCH) scripts/grade_design.py,eco2 source)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/source.sum
	@echo "eco2: patched copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(GRADE_SRC)/. $(ECO2_SRC)/
	@patch -p1 --forward --no-backup-if-mismatch -r - -s -d $(ECO2_SRC) < $(ECO2_PATCH) || \
	  { echo "eco2: $(ECO2_PATCH) does not apply to the grade copy"; exit 1; }
	@$(PYTHON) scripts/grade_design.py $(ECO2_SRC) $(ECO2_DIR)

$(ECO2_DIR)/hsr_part.json: $(ECO2_DIR)/design.json

eco2-source: $(ECO2_DIR)/design.json

# synthesis of the patched top with the grade top's script and constraints
$(ECO2_SYNTH)/synth.sum: $(ECO2_DIR)/design.json FORCE
	$(call stamp,$(ECO2_DIR)/source.sum constraints/hsr_top_100mhz.func.sdc constraints/hsr_top_100mhz.synth.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(ECO2_SYNTH)/hsr_top.v: $(ECO2_SYNTH)/synth.sum
	@echo "synthesis: hsr_top of release 2.2"
	@$(call grade_files,$(ECO2_DIR)/design.json) > $(@D)/files.f
	@$(SYNTH) hsr_top $(@D) $(THREADS) $(@D)/files.f constraints/hsr_top_100mhz.synth.sdc > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_top of release 2.2 failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

synth-eco2: $(ECO2_SYNTH)/hsr_top.v

# the patched bench on the patched copy, at the grade's period
sim-eco2: $(ECO2_DIR)/design.json
	@$(MAKE) --no-print-directory sim TOP_RTL="$$($(call grade_files,$(ECO2_DIR)/design.json) | tr '\n' ' ')" \
	  BENCH_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO2_DIR)/design.json)" \
	  SIM_PERIOD=10.0 SIM_DIR=$(ECO2_DIR)/sim DESIGN_JSON=$(ECO2_DIR)/design.json

FAULT_CLEAR_PERIODS_eco2 := 10.0

.PHONY: eco2-source synth-eco2 sim-eco2
include scripts/eco2_bench.mk

# The change starts from release 2.1 itself: the final grade top whose
# sums the record Spare cells, release 2.1 commits.
ECO2_LAYOUT := $(PNR_ROOT)/hsr_top_eco2
ECO2_START_DIR ?= $(PNR_ROOT)
ECO2_START_FILES := 5_final.odb 5_final.def 5_final.v 5_final.ss.spef 5_final.ff.spef
ECO2_SUMS := $(ECO2_DIR)/release21.sha256

$(ECO2_SUMS): runs/spares.rst
	@mkdir -p $(@D)
	@sed -nE 's/^ +([0-9a-f]{64})  (hsr_top_100mhz\/.*)$$/\1  \2/p' $< > $@
	@test $$(wc -l < $@) -eq $(words $(ECO2_START_FILES)) || \
	  { echo "eco2: runs/spares.rst holds $$(wc -l < $@) sums of the start, $(words $(ECO2_START_FILES)) expected"; rm -f $@; exit 1; }

eco2-start-check: $(ECO2_SUMS) $(addprefix $(PNR_ROOT)/hsr_top_100mhz/,5_final.odb 5_final.gds)
	@cd $(ECO2_START_DIR) && sha256sum --quiet -c $(abspath $(ECO2_SUMS)) || \
	  { echo "FAIL eco2 start: the grade top in $(ECO2_START_DIR) is not that of release 2.1"; exit 1; }
	@echo "PASS eco2 start: $(ECO2_START_DIR)/hsr_top_100mhz equals release 2.1 ($(words $(ECO2_START_FILES)) files)"

# a start with one changed line of its DEF must stop the stage
ECO2_BAD_START := $(ECO2_DIR)/bad-start
eco2-bad-start: $(ECO2_SUMS)
	@rm -rf $(ECO2_BAD_START) && mkdir -p $(ECO2_BAD_START)/hsr_top_100mhz
	@for file in $(ECO2_START_FILES); do ln -s $(abspath $(PNR_ROOT))/hsr_top_100mhz/$$file $(ECO2_BAD_START)/hsr_top_100mhz/$$file; done
	@rm $(ECO2_BAD_START)/hsr_top_100mhz/5_final.def
	@sed '0,/^DESIGN hsr_top ;/s//DESIGN hsr_top ;\n# moved/' $(PNR_ROOT)/hsr_top_100mhz/5_final.def > $(ECO2_BAD_START)/hsr_top_100mhz/5_final.def
	@if $(MAKE) --no-print-directory eco2-start-check ECO2_START_DIR=$(ECO2_BAD_START) > $(ECO2_BAD_START)/check.log 2>&1; then \
	  echo "MISS eco2-bad-start: the start check passed on a changed DEF"; exit 1; fi
	@grep -q "^FAIL eco2 start" $(ECO2_BAD_START)/check.log || { cat $(ECO2_BAD_START)/check.log; exit 1; }
	@echo "PASS eco2-bad-start: the start check stops on a changed DEF"

# the ECO: netlist edit on the start, routing of the changed nets with every
# other wire held, and the spliced result
eco2_env = $(call flow_env,hsr_top_eco2)
ECO2_EDIT_INPUTS := flow/stages/metal_eco.tcl flow/stages/metal_eco_lib.tcl flow/hsr_top_eco2/eco.tcl flow/hsr_top_eco2/setup.tcl \
  flow/hsr_top_100mhz/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) constraints/hsr_top_100mhz.func.sdc $(ECO2_SUMS)

$(ECO2_LAYOUT)/stamps/6_edit.sum: $(ECO2_EDIT_INPUTS) FORCE
	$(call flow_stamp,$@,6_edit,$(ECO2_EDIT_INPUTS))

$(ECO2_LAYOUT)/6_edit.odb: $(ECO2_LAYOUT)/stamps/6_edit.sum
	@$(MAKE) --no-print-directory eco2-start-check
	$(call flow_run,hsr_top_eco2,flow/stages/metal_eco.tcl,$(ECO2_LAYOUT)/logs/6_edit.log)

eco2-edit: $(ECO2_LAYOUT)/6_edit.odb

.PHONY: eco2-start-check eco2-bad-start eco2-edit

# the edited netlist is proved equal to the resynthesized patched top
# before any wire is drawn
$(ECO2_LAYOUT)/eco/equivalent: $(ECO2_LAYOUT)/6_edit.odb $(ECO2_SYNTH)/hsr_top.v
	@rm -f $@
	@$(MAKE) --no-print-directory eco2-equiv ECO2_EQUIV_NETLIST=$(ECO2_LAYOUT)/6_edit.v
	@touch $@

$(ECO2_LAYOUT)/stamps/6_route.sum: flow/stages/metal_eco_route.tcl $(ECO2_LAYOUT)/6_edit.odb $(ECO2_LAYOUT)/eco/equivalent FORCE
	$(call flow_stamp,$@,6_route,flow/stages/metal_eco_route.tcl $(ECO2_LAYOUT)/6_edit.def $(ECO2_LAYOUT)/eco/route_nets.txt)

$(ECO2_LAYOUT)/6_route.def: $(ECO2_LAYOUT)/stamps/6_route.sum
	$(call flow_run,hsr_top_eco2,flow/stages/metal_eco_route.tcl,$(ECO2_LAYOUT)/logs/6_route.log)

ECO2_ROUTE_LAYERS := mcon,met1,via,met2,via2,met3
$(ECO2_LAYOUT)/6_eco.def: $(ECO2_LAYOUT)/6_route.def scripts/def_splice.py
	@echo "layout: hsr_top_eco2 splice"
	@$(PYTHON) scripts/def_splice.py $(ECO2_LAYOUT)/6_edit.def $< $(ECO2_LAYOUT)/eco/route_nets.txt \
	  $(ECO2_LAYOUT)/eco/nets.tsv $(ECO2_LAYOUT)/eco/pins.tsv $(ECO2_ROUTE_LAYERS) $@ $(ECO2_LAYOUT)/eco/splice.tsv

eco2: $(ECO2_LAYOUT)/5_final.gds $(ECO2_LAYOUT)/views/done

.PHONY: eco2
include tools/eco2_equiv.mk

# Own checks, flat timing and records of the ECO'd top: those of the grade
# top with the patched copy in build/eco2, the layout in $(ECO2_LAYOUT),
# the folders build/checks-eco2 and build/flat-eco2 and the records
# runs/budgets_eco2.rst and runs/worst_paths_eco2.rst. Its chains are those
# of release 2.1, whose placement log gives them.
ECO2_CHECK_SETTINGS = $(subst TOP_ECO=grade100,TOP_ECO=eco2,$(subst TOP_LAYOUT=$(GRADE_TOP_LAYOUT),TOP_LAYOUT=$(ECO2_LAYOUT),$(GRADE_CHECK_SETTINGS)))

$(addsuffix -eco2,$(GRADE_CHECK_TARGETS)): %-eco2:
	@$(MAKE) --no-print-directory $* $(ECO2_CHECK_SETTINGS)

$(addsuffix -eco2,$(filter own-%,$(GRADE_CHECK_TARGETS))): $(ECO2_DIR)/design.json

.PHONY: $(addsuffix -eco2,$(GRADE_CHECK_TARGETS))

# The hand-off of release 2.2 reads the ECO'd top with the grade's
# partition and constraint sets, lists the pins of both levels against
# release 2.1 with no difference allowed, and adds the change list, the
# masks that changed and the spare table of what remains.
ECO2_HANDOFF_SETTINGS = $(ECO2_CHECK_SETTINGS) HANDOFF_PART_BLOCK=hsr_part_100mhz HANDOFF_TOP_BLOCK=hsr_top_100mhz \
  HANDOFF_PIN_CHECK=against HANDOFF_PIN_RELEASE=2.1 HANDOFF_PIN_NONE=1 HANDOFF_SPARES=1 \
  HANDOFF_PIN_DEFS="$(PNR_ROOT)/hsr_top_100mhz/5_final.def $(PNR_ROOT)/hsr_part_100mhz/5_final.def" \
  HANDOFF_SPARES_USED_top=$(ECO2_LAYOUT)/eco/used_spares.tsv \
  HANDOFF_EXTRA="$(ECO2_LAYOUT)/eco/used_spares.tsv:hsr_top.eco_spares.tsv $(ECO2_LAYOUT)/eco/nets.tsv:hsr_top.eco_nets.tsv $(ECO2_MASKS):hsr_top.eco_masks.tsv"

handoff-eco2 handoff-arrival-eco2 handoff-bad-inputs-eco2: %-eco2:
	@$(MAKE) --no-print-directory $* $(ECO2_HANDOFF_SETTINGS)

.PHONY: handoff-eco2 handoff-arrival-eco2 handoff-bad-inputs-eco2

# the ECO's part of CI: the patched copy's bench, coverage and mutants
signoff-ci-eco2: $(ECO2_DIR)/design.json
	$(SIGNOFF) validate signoff/hsr_top_100mhz_eco2.toml
	$(SIGNOFF_RUN) signoff/hsr_top_100mhz_eco2.toml --only $(SIGNOFF_CI_CHECKS)

# The ECO's own checks on their bad inputs, each of which must fail: a
# changed start, a wrong select in the edited netlist, the used list short
# of a row or with one too many, and a metal change above met3 and below
# contact in the GDS.
eco2-checks:
	@status=0; \
	for check in eco2-bad-start eco2-bad-equiv spare-bad-inputs-eco2 gds-layers-bad-input; do \
	  $(MAKE) --no-print-directory $$check || { echo "eco2 checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: signoff-ci-eco2 eco2-checks

# the masks that changed, from a layer-by-layer comparison of the GDS
# streams of releases 2.1 and 2.2, which fails on any change outside the
# six layers
ECO2_MASKS := $(ECO2_DIR)/masks.tsv
eco2-masks:
	@$(MAKE) --no-print-directory gds-layers GDS_LAYERS_OLD=$(PNR_ROOT)/hsr_top_100mhz/5_final.gds \
	  GDS_LAYERS_NEW=$(ECO2_LAYOUT)/5_final.gds GDS_LAYERS_REPORT=$(ECO2_MASKS)

.PHONY: eco2-masks
