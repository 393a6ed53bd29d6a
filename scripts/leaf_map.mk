# pictures of the clock tree leaves of both routed levels of release 3.0
# for doc/images, drawn from their final DEFs

LEAF_MAP_PART := $(PNR_ROOT)/hsr_part_100mhz_lp
LEAF_MAP_TOP := $(PNR_ROOT)/hsr_top_100mhz_lp
LEAF_MAP_LEFS := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(LEAF_MAP_TOP)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(LEAF_MAP_PART)/views/hsr_part.lef
LEAF_MAP_SUMMARY := $(BUILD)/lp/leaf_maps.txt

# The inputs are checked here rather than made prerequisites, so that make
# never starts a layout stage to remake one.
lp-leaf-maps:
	@status=0; \
	for input in $(LEAF_MAP_PART)/5_final.def $(LEAF_MAP_TOP)/5_final.def $(LEAF_MAP_LEFS); do \
	  test -f $$input || { echo "FAIL lp-leaf-maps: $$input not found"; status=1; }; \
	done; \
	exit $$status
	@mkdir -p doc/images $(dir $(LEAF_MAP_SUMMARY))
	@{ $(PYTHON) scripts/leaf_map.py hsr_part_100mhz_lp $(LEAF_MAP_PART)/5_final.def 1000 \
	    doc/images/hsr_part_100mhz_lp_leaves.png $(LEAF_MAP_LEFS) && \
	  $(PYTHON) scripts/leaf_map.py hsr_top_100mhz_lp $(LEAF_MAP_TOP)/5_final.def 1600 \
	    doc/images/hsr_top_100mhz_lp_leaves.png $(LEAF_MAP_LEFS); } 2>&1 | tee $(LEAF_MAP_SUMMARY)

# each bad input must stop the script with the message that it was made for
LEAF_MAP_BAD := $(BUILD)/lp/leaf_bad
LEAF_MAP_BAD_CASES := unclocked:'has no net with USE CLOCK' leafless:'drives a register clock pin'

lp-leaf-maps-bad-inputs:
	@for input in $(LEAF_MAP_PART)/5_final.def $(LEAF_MAP_LEFS); do \
	  test -f $$input || { echo "FAIL lp-leaf-maps-bad-inputs: $$input not found"; exit 1; }; \
	done
	@mkdir -p $(LEAF_MAP_BAD)
	@sed 's/ + USE CLOCK//' $(LEAF_MAP_PART)/5_final.def > $(LEAF_MAP_BAD)/unclocked.def
	@sed '/^ *- clk (/!s/ + USE CLOCK//' $(LEAF_MAP_PART)/5_final.def > $(LEAF_MAP_BAD)/leafless.def
	@status=0; \
	for case in $(LEAF_MAP_BAD_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(LEAF_MAP_BAD)/$$name.log; \
	  if $(PYTHON) scripts/leaf_map.py $$name $(LEAF_MAP_BAD)/$$name.def 1000 $(LEAF_MAP_BAD)/$$name.png \
	    $(LEAF_MAP_LEFS) > $$log 2>&1; then \
	    echo "FAIL leaf-map-bad $$name: the script passed"; status=1; \
	  elif grep -q "^leaf_map: .*$$pattern" $$log; then \
	    echo "PASS leaf-map-bad $$name: $$(grep -m1 '^leaf_map: ' $$log)"; \
	  else \
	    echo "FAIL leaf-map-bad $$name: the script failed without '$$pattern'"; tail -5 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: lp-leaf-maps lp-leaf-maps-bad-inputs
