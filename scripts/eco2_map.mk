# picture of the metal ECO of release 2.2 for doc/images, drawn from the
# DEFs of release 2.1 and 2.2 and the ECO's net and used-spare tables

ECO2_MAP_OLD := $(PNR_ROOT)/hsr_top_100mhz/5_final.def
ECO2_MAP_NEW := $(PNR_ROOT)/hsr_top_eco2/5_final.def
ECO2_MAP_TABLES := $(PNR_ROOT)/hsr_top_eco2/eco/nets.tsv $(PNR_ROOT)/hsr_top_eco2/eco/used_spares.tsv
ECO2_MAP_LEFS := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(PNR_ROOT)/hsr_top_100mhz/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(PNR_ROOT)/hsr_part_100mhz/views/hsr_part.lef

# The inputs are checked here rather than made prerequisites, so that make
# never starts a layout stage to remake one.
eco2-map:
	@status=0; \
	for input in $(ECO2_MAP_OLD) $(ECO2_MAP_NEW) $(ECO2_MAP_TABLES) $(ECO2_MAP_LEFS); do \
	  test -f $$input || { echo "FAIL eco2-map: $$input not found"; status=1; }; \
	done; \
	exit $$status
	@mkdir -p doc/images
	@$(PYTHON) scripts/eco2_map.py $(ECO2_MAP_OLD) $(ECO2_MAP_NEW) $(ECO2_MAP_TABLES) \
	  doc/images/hsr_top_eco2_change.png $(ECO2_MAP_LEFS)

.PHONY: eco2-map
