# The router's command line and hooks come from tools/tools.mk. These
# defaults run the same scripts in OpenROAD.

PNR ?= openroad -no_init -exit
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_THREADS ?= 4
FLOW_HOOKS ?=
FLOW_BLOCKS ?= $(notdir $(patsubst %/setup.tcl,%,$(wildcard flow/*/setup.tcl)))
PNR_ROOT ?= build/pnr

# views for the level above: from 2_place early on, from 5_final at the end
VIEW_SOURCE ?= 5_final
VIEW_CORNERS ?= ss tt ff

# scratch runs may point the blocks at another netlist or constraint file
flow_netlist = $(if $(FLOW_NETLIST),$(FLOW_NETLIST),$(or $(FLOW_NETLIST_$(1)),build/synth/$(1)/$(1).v))
flow_sdc = $(if $(FLOW_SDC),$(FLOW_SDC),$(or $(FLOW_SDC_$(1)),constraints/$(1).func.sdc))

# A block with an ECO script is finished from the repaired copy of its
# routed database, unless ECO=0 is given. A block made by a functional ECO
# names its own stage script and start files in FLOW_ECO_SCRIPT_BLOCK and
# FLOW_ECO_INPUTS_BLOCK, and one made by a metal-only ECO its final script
# and inputs in FLOW_FINAL_SCRIPT_BLOCK and FLOW_FINAL_INPUTS_BLOCK.
ECO ?= 1
flow_routed = $(if $(and $(wildcard flow/$(1)/eco.tcl),$(filter-out 0,$(ECO))),4_eco,4_route)

flow_env = FLOW_BLOCK=$(1) FLOW_DESIGN=$(or $(FLOW_DESIGN_$(1)),$(1)) FLOW_RESULTS=$(PNR_ROOT)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_HOOKS=$(FLOW_HOOKS) FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(call flow_sdc,$(1)) \
  FLOW_ROUTED=$(call flow_routed,$(1))

# $(call flow_run,BLOCK,SCRIPT,LOG) runs one session and keeps its log
define flow_run
	@mkdir -p $(dir $(3))
	@echo "layout: $(1) $(notdir $(basename $(3)))"
	@$(call flow_env,$(1)) $(PNR) $(2) > $(3) 2>&1 || { tail -n 40 $(3); echo "layout: $(1) failed, see $(3)"; exit 1; }
endef

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so that a stage reruns on a change of content, not of time.
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(2)"; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# The rules of one block. FLOW_INPUTS_BLOCK adds files that every stage of
# the block depends on, such as the views of a partition for the top.
define flow_block
$(1)_dir := $(PNR_ROOT)/$(1)
$(1)_common := $(sort $(wildcard flow/lib/*.tcl)) flow/$(1)/setup.tcl $(wildcard flow/$(1)/macros.txt) \
  $(call flow_sdc,$(1)) $(sort $(wildcard $(FLOW_HOOKS)/pnr_*.tcl)) $(FLOW_INPUTS_$(1))

$(1)_inputs_1_floorplan := flow/stages/floorplan.tcl \
  $(filter-out $(addprefix flow/$(1)/,setup.tcl place.tcl spares.tcl route.tcl clock.tcl recover.tcl eco.tcl),$(sort $(wildcard flow/$(1)/*.tcl))) \
  $(call flow_netlist,$(1))
$(1)_inputs_2_place := flow/stages/place.tcl $(wildcard $(addprefix flow/$(1)/,place.tcl spares.tcl route.tcl)) \
  $(PNR_ROOT)/$(1)/1_floorplan.odb
$(1)_inputs_3_cts := flow/stages/cts.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/recover.tcl) $(PNR_ROOT)/$(1)/2_place.odb
$(1)_inputs_4_route := flow/stages/route.tcl $(wildcard flow/$(1)/route.tcl) $(PNR_ROOT)/$(1)/3_cts.odb
$(1)_eco_script := $(or $(FLOW_ECO_SCRIPT_$(1)),flow/stages/eco.tcl)
$(1)_inputs_4_eco := $$($(1)_eco_script) $(wildcard flow/$(1)/eco.tcl) \
  $(or $(FLOW_ECO_INPUTS_$(1)),$(PNR_ROOT)/$(1)/4_route.odb $(PNR_ROOT)/$(1)/reports/4_route.antenna_check.rpt)
$(1)_final_script := $(or $(FLOW_FINAL_SCRIPT_$(1)),flow/stages/finish.tcl)
$(1)_inputs_5_final := $$($(1)_final_script) $(or $(FLOW_FINAL_INPUTS_$(1)),$(PNR_ROOT)/$(1)/$(call flow_routed,$(1)).odb)

$(PNR_ROOT)/$(1)/stamps/%.sum: $$$$($(1)_common) $$$$($(1)_inputs_$$$$*) FORCE
	$$(call flow_stamp,$$@,$$*,$$($(1)_common) $$($(1)_inputs_$$*))

$(PNR_ROOT)/$(1)/1_floorplan.odb: $(PNR_ROOT)/$(1)/stamps/1_floorplan.sum
	$$(call flow_run,$(1),flow/stages/floorplan.tcl,$(PNR_ROOT)/$(1)/logs/1_floorplan.log)

$(PNR_ROOT)/$(1)/2_place.odb: $(PNR_ROOT)/$(1)/stamps/2_place.sum
	$$(call flow_run,$(1),flow/stages/place.tcl,$(PNR_ROOT)/$(1)/logs/2_place.log)

$(PNR_ROOT)/$(1)/3_cts.odb: $(PNR_ROOT)/$(1)/stamps/3_cts.sum
	$$(call flow_run,$(1),flow/stages/cts.tcl,$(PNR_ROOT)/$(1)/logs/3_cts.log)

$(PNR_ROOT)/$(1)/4_route.odb: $(PNR_ROOT)/$(1)/stamps/4_route.sum
	$$(call flow_run,$(1),flow/stages/route.tcl,$(PNR_ROOT)/$(1)/logs/4_route.log)

$(PNR_ROOT)/$(1)/4_eco.odb: $(PNR_ROOT)/$(1)/stamps/4_eco.sum
	$$(call flow_run,$(1),$$($(1)_eco_script),$(PNR_ROOT)/$(1)/logs/4_eco.log)

$(PNR_ROOT)/$(1)/5_final.odb: $(PNR_ROOT)/$(1)/stamps/5_final.sum
	$$(call flow_run,$(1),$$($(1)_final_script),$(PNR_ROOT)/$(1)/logs/5_final.log)

# The router's antenna check, which credits a diode twice, was seen to pass
# nets that sign-off's check fails, so OpenROAD's check stands in for it: on
# the routed design it lists the pins that the ECO repairs, and on the final
# one it must find none.
$(PNR_ROOT)/$(1)/reports/%.antenna_check.rpt: $(PNR_ROOT)/$(1)/%.odb flow/stages/antenna_check.tcl
	@mkdir -p $$(@D)
	@echo "layout: $(1) antenna check of $$*"
	@$$(call flow_env,$(1)) FLOW_ANTENNA_STAGE=$$* FLOW_ANTENNA_GATE=$$(if $$(filter 5_final,$$*),1,0) \
	  $$(OPENROAD) -no_init -exit flow/stages/antenna_check.tcl > $(PNR_ROOT)/$(1)/logs/antenna_check_$$*.log 2>&1 || \
	  { tail -n 20 $(PNR_ROOT)/$(1)/logs/antenna_check_$$*.log; exit 1; }

$(PNR_ROOT)/$(1)/stamps/gds.sum: flow/stages/gds.py $(wildcard flow/$(1)/macros.txt) $(PNR_ROOT)/$(1)/5_final.odb \
    $(PNR_ROOT)/$(1)/reports/5_final.antenna_check.rpt FORCE
	$$(call flow_stamp,$$@,gds,$$(filter-out FORCE,$$^) $(PNR_ROOT)/$(1)/5_final.def)

$(PNR_ROOT)/$(1)/5_final.gds: $(PNR_ROOT)/$(1)/stamps/gds.sum
	@echo "layout: $(1) gds"
	@$$(call flow_env,$(1)) $$(KLAYOUT_PYTHON) flow/stages/gds.py > $(PNR_ROOT)/$(1)/logs/gds.log 2>&1 || \
	  { tail -n 40 $(PNR_ROOT)/$(1)/logs/gds.log; exit 1; }

# one session for each corner, so that no view mixes corners; the sums of
# the views in done let the level above see a change of their content
$(PNR_ROOT)/$(1)/stamps/views.sum: flow/stages/views.tcl $$$$($(1)_common) \
    $(PNR_ROOT)/$(1)/$$$$(VIEW_SOURCE).odb $$$$(if $$$$(filter 5_final,$$$$(VIEW_SOURCE)),$(PNR_ROOT)/$(1)/5_final.gds) FORCE
	$$(call flow_stamp,$$@,views $$(VIEW_SOURCE) $$(VIEW_CORNERS),$$(filter-out FORCE,$$^))

$(PNR_ROOT)/$(1)/views/done: $(PNR_ROOT)/$(1)/stamps/views.sum
	@rm -rf $$(@D) && mkdir -p $$(@D) $(PNR_ROOT)/$(1)/logs
	@for corner in $$(VIEW_CORNERS); do \
	  echo "layout: $(1) views from $$(VIEW_SOURCE) at $$$$corner"; \
	  log=$(PNR_ROOT)/$(1)/logs/views_$$$$corner.log; \
	  $$(call flow_env,$(1)) FLOW_CORNER=$$$$corner FLOW_VIEW_SOURCE=$$(VIEW_SOURCE) $$(PNR) flow/stages/views.tcl > $$$$log 2>&1 || \
	    { tail -n 40 $$$$log; echo "layout: $(1) views failed, see $$$$log"; exit 1; }; \
	done
	@cd $$(@D) && sha256sum $(or $(FLOW_DESIGN_$(1)),$(1))* > done

$(PNR_ROOT)/$(1)/%.png: $(PNR_ROOT)/$(1)/%.odb flow/stages/picture.tcl
	@mkdir -p $(PNR_ROOT)/.runtime
	@$$(call flow_env,$(1)) FLOW_PICTURE_STAGE=$$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_ROOT))/.runtime \
	  $$(OPENROAD) -no_init -no_splash -exit flow/stages/picture.tcl > $(PNR_ROOT)/$(1)/logs/picture_$$*.log 2>&1 || \
	  { tail -n 20 $(PNR_ROOT)/$(1)/logs/picture_$$*.log; exit 1; }

# held to the floorplan and scan targets at every call, so no file is made
$(PNR_ROOT)/$(1)/check_floorplan: $(PNR_ROOT)/$(1)/2_place.odb
	$$(call flow_run,$(1),scripts/check_floorplan.tcl,$(PNR_ROOT)/$(1)/logs/check_floorplan.log)
	@grep -E '^(ok|MISS|check_floorplan):' $(PNR_ROOT)/$(1)/logs/check_floorplan.log
endef

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
FORCE:

$(foreach block,$(FLOW_BLOCKS),$(eval $(call flow_block,$(block))))

# per-block targets, for example make layout-place BLOCK=hsr_part
BLOCK ?= hsr_part
PICTURE_STAGE ?= 2_place
layout-floorplan: $(PNR_ROOT)/$(BLOCK)/1_floorplan.odb
layout-place: $(PNR_ROOT)/$(BLOCK)/2_place.odb
layout-cts: $(PNR_ROOT)/$(BLOCK)/3_cts.odb
layout-route: $(PNR_ROOT)/$(BLOCK)/4_route.odb
layout-eco: $(PNR_ROOT)/$(BLOCK)/4_eco.odb
layout-final: $(PNR_ROOT)/$(BLOCK)/5_final.odb
layout-gds: $(PNR_ROOT)/$(BLOCK)/5_final.gds
layout-views: $(PNR_ROOT)/$(BLOCK)/views/done
layout-picture: $(PNR_ROOT)/$(BLOCK)/$(PICTURE_STAGE).png
layout-check: $(PNR_ROOT)/$(BLOCK)/check_floorplan

.PHONY: FORCE layout-floorplan layout-place layout-cts layout-route layout-eco layout-final layout-gds layout-views \
  layout-picture layout-check
