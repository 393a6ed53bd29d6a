# Release 1.1: the tile signature, made as a functional ECO on the routed
# top of release 1.0. Included by the Makefile after tools/tools.mk and
# flow/flow.mk; the layout rules of hsr_top_eco1 come from flow/flow.mk.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO1_SYNTH := $(BUILD)/synth/hsr_top_eco1
YOSYS ?= yosys

# patched copy of the sources, with a design description whose paths
# point into the copy
$(ECO1_DIR)/source.sum: FORCE
	$(call stamp,$(ECO1_COPIED) $(ECO1_PATCH) scripts/eco_design.py,eco1 source)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/source.sum
	@echo "eco1: patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@patch -p1 --forward --no-backup-if-mismatch -r - -s -d $(ECO1_SRC) < $(ECO1_PATCH) || \
	  { echo "eco1: $(ECO1_PATCH) does not apply to this checkout"; exit 1; }
	@$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-source: $(ECO1_DIR)/design.json

# synthesis of the patched RTL, with the same script and constraints as
# the top of release 1.0
$(ECO1_SYNTH)/synth.sum: $(ECO1_DIR)/design.json FORCE
	$(call stamp,$(ECO1_DIR)/source.sum constraints/hsr_top.func.sdc tools/synth.tcl,$(SYNTH_VERSION))

$(ECO1_SYNTH)/hsr_top.v: $(ECO1_SYNTH)/synth.sum
	@echo "synthesis: hsr_top of release 1.1"
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DIR)/design.json > $(@D)/files.f
	@$(SYNTH) hsr_top $(@D) $(THREADS) $(@D)/files.f > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; echo "synthesis: hsr_top of release 1.1 failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/summary.rpt

synth-eco1: $(ECO1_SYNTH)/hsr_top.v

# The cones of the changed registers, from the two syntheses and the
# routed top of release 1.0, all read flat by Yosys with the cells and
# macros as black boxes.
ECO1_LIBS := $(SLOW_LIB) $(KIT_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(PNR_ROOT)/hsr_part/views/hsr_part_ss.lib
ECO1_NETLISTS := $(BUILD)/synth/hsr_top/hsr_top.v $(ECO1_SYNTH)/hsr_top.v $(PNR_ROOT)/hsr_top/4_eco.v

eco1_json = $(YOSYS) -q -p "$(foreach lib,$(ECO1_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top hsr_top; flatten -separator /; write_json $(2)"

$(ECO1_DIR)/edits.sum: $(ECO1_NETLISTS) $(PNR_ROOT)/hsr_part/views/done FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_NETLISTS) $(ECO1_LIBS) scripts/eco_cones.py,$(shell $(YOSYS) -V))

$(ECO1_DIR)/edits.tcl: $(ECO1_DIR)/edits.sum
	@echo "eco1: cones of the changed registers"
	@$(call eco1_json,$(word 1,$(ECO1_NETLISTS)),$(ECO1_DIR)/old.json)
	@$(call eco1_json,$(word 2,$(ECO1_NETLISTS)),$(ECO1_DIR)/new.json)
	@$(call eco1_json,$(word 3,$(ECO1_NETLISTS)),$(ECO1_DIR)/start.json)
	@$(PYTHON) scripts/eco_cones.py $(ECO1_PATCH) $(SLOW_LIB) $(wordlist 1,2,$(ECO1_NETLISTS)) \
	  $(ECO1_DIR)/old.json $(ECO1_DIR)/new.json $(ECO1_DIR)/start.json $@ $(ECO1_DIR)/cones.txt

eco1-edits: $(ECO1_DIR)/edits.tcl

# the ECO'd top to GDS and views
eco1: $(PNR_ROOT)/hsr_top_eco1/5_final.gds $(PNR_ROOT)/hsr_top_eco1/views/done

# The cells that the ECO stage removed, and the start cells that its clock
# tuning sized or moved, must be those that the sign-off configuration
# excepts from the frozen placement, no more and no fewer.
ECO1_REMOVED ?= $(PNR_ROOT)/hsr_top_eco1/eco/removed.txt
ECO1_CHANGED ?= $(PNR_ROOT)/hsr_top_eco1/eco/changed.txt
ECO1_CONFIG ?= signoff/hsr_top_eco1.toml

eco1-frozen-check:
	@test -s $(ECO1_REMOVED) || { echo "FAIL eco1 frozen check: $(ECO1_REMOVED) is missing or empty"; exit 1; }
	@test -f $(ECO1_CHANGED) || { echo "FAIL eco1 frozen check: $(ECO1_CHANGED) is missing"; exit 1; }
	@$(PYTHON) -c 'import sys, tomllib; print("\n".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])))' \
	  $(ECO1_CONFIG) > $(ECO1_DIR)/excepted.txt
	@cat $(ECO1_REMOVED) $(ECO1_CHANGED) | grep -v '^$$' | sort | diff - $(ECO1_DIR)/excepted.txt > $(ECO1_DIR)/frozen.diff && \
	  echo "PASS eco1 frozen check: $$(wc -l < $(ECO1_REMOVED)) removed and $$(grep -c . $(ECO1_CHANGED)) changed cells, each excepted in $(ECO1_CONFIG)" || \
	  { echo "FAIL eco1 frozen check: removed or changed cells and exceptions differ (< ECO, > excepted)"; cat $(ECO1_DIR)/frozen.diff; exit 1; }

# the same check on a list with one cell more, where it must fail
eco1-bad-frozen:
	@mkdir -p $(ECO1_DIR)/bad
	@{ cat $(ECO1_REMOVED); echo "u_regs/never_removed"; } > $(ECO1_DIR)/bad/removed.txt
	@! $(MAKE) --no-print-directory eco1-frozen-check ECO1_REMOVED=$(ECO1_DIR)/bad/removed.txt > $(ECO1_DIR)/bad/frozen.log 2>&1 || \
	  { echo "MISS: the frozen check passed on a removed cell that no exception names"; exit 1; }
	@echo "ok: the frozen check fails on a removed cell that no exception names"

.PHONY: eco1-source synth-eco1 eco1-edits eco1 eco1-frozen-check eco1-bad-frozen

# map of the cells that the ECO added and of the gcells that its global
# route reported full, over the routed top
ECO1_MAP_LEFS := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(PNR_ROOT)/hsr_top/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(PNR_ROOT)/hsr_part/views/hsr_part.lef

$(PNR_ROOT)/hsr_top_eco1/eco1_map.png: $(PNR_ROOT)/hsr_top_eco1/5_final.odb scripts/eco_map.py
	@$(PYTHON) scripts/eco_map.py $(PNR_ROOT)/hsr_top_eco1/5_final.def \
	  $(PNR_ROOT)/hsr_top_eco1/reports/4_eco_patch.congestion.rpt $(PNR_ROOT)/hsr_top/4_eco.def $@ $(ECO1_MAP_LEFS)

eco1-map: $(PNR_ROOT)/hsr_top_eco1/eco1_map.png

.PHONY: eco1-map
