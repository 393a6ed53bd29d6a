# Own check of the spare cells of the grade (Specification, section Spare
# cells), on the routed databases of both levels, on the placed partition in
# CI, and against six bad inputs made from the placed partition.

SPARE_DIR := $(BUILD)/spares
SPARE_RUN = SPARE_DB=$(1) SPARE_LEVEL=$(2) SPARE_TABLE=$(3) $(PNR) scripts/spare_check.tcl > $(4) 2>&1; \
  status=$$?; grep -E '^(ok|MISS|FAIL|PASS|chain|band|distance|spare table)' $(4); exit $$status

spare-check-grade100: $(PNR_ROOT)/hsr_part_100mhz/5_final.odb $(PNR_ROOT)/hsr_top_100mhz/5_final.odb
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	( $(call SPARE_RUN,$(PNR_ROOT)/hsr_part_100mhz/5_final.odb,part,$(SPARE_DIR)/hsr_part_spares.tsv,$(SPARE_DIR)/part.log) ) || status=1; \
	( $(call SPARE_RUN,$(PNR_ROOT)/hsr_top_100mhz/5_final.odb,top,$(SPARE_DIR)/hsr_top_spares.tsv,$(SPARE_DIR)/top.log) ) || status=1; \
	exit $$status

spare-check-placed-grade100: $(PNR_ROOT)/hsr_part_100mhz/2_place.odb
	@mkdir -p $(SPARE_DIR)
	@$(call SPARE_RUN,$<,part,,$(SPARE_DIR)/part_placed.log)

# each bad input must fail the check with the miss that it was made for
SPARE_BAD_CASES := removed:'islands, the specification' untied:'is not on its island.s tie' band:'lies in the pass-through band' \
  clock:'not from an ungated branch' q_load:'other loads besides the chain' chain_end:'spare_i11_ff_0 ends chain'
spare-bad-inputs-grade100: $(PNR_ROOT)/hsr_part_100mhz/2_place.odb
	@mkdir -p $(SPARE_DIR)/bad
	@status=0; \
	for case in $(SPARE_BAD_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  SPARE_DB=$< SPARE_BAD=$$name SPARE_OUT=$(SPARE_DIR)/bad/$$name.odb $(PNR) scripts/spare_bad.tcl \
	    > $(SPARE_DIR)/bad/$$name.make.log 2>&1 || { echo "FAIL spare-bad $$name: the bad input was not made"; \
	    tail -5 $(SPARE_DIR)/bad/$$name.make.log; status=1; continue; }; \
	  if SPARE_DB=$(SPARE_DIR)/bad/$$name.odb SPARE_LEVEL=part $(PNR) scripts/spare_check.tcl > $(SPARE_DIR)/bad/$$name.log 2>&1; then \
	    echo "FAIL spare-bad $$name: the check passed"; status=1; \
	  elif grep -q "^MISS spare: .*$$pattern" $(SPARE_DIR)/bad/$$name.log; then \
	    echo "PASS spare-bad $$name: $$(grep -m1 "^MISS spare: .*$$pattern" $(SPARE_DIR)/bad/$$name.log)"; \
	  else \
	    echo "FAIL spare-bad $$name: the check failed without the miss '$$pattern'"; tail -5 $(SPARE_DIR)/bad/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: spare-check-grade100 spare-check-placed-grade100 spare-bad-inputs-grade100

# maps of the islands with their distance lines, from the spare tables of
# make spare-check-grade100, for doc/images
SPARE_MAP_LEFS = $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(PNR_ROOT)/hsr_part_100mhz/views/hsr_part.lef \
  $(wildcard $(PNR_ROOT)/hsr_top_100mhz/sram/*.lef)
spare-maps-grade100: spare-check-grade100
	@$(PYTHON) scripts/spare_map.py $(PNR_ROOT)/hsr_part_100mhz/5_final.def $(SPARE_DIR)/hsr_part_spares.tsv 100 \
	  doc/images/hsr_part_100mhz_spares.png $(SPARE_MAP_LEFS)
	@$(PYTHON) scripts/spare_map.py $(PNR_ROOT)/hsr_top_100mhz/5_final.def $(SPARE_DIR)/hsr_top_spares.tsv 200 \
	  doc/images/hsr_top_100mhz_spares.png $(SPARE_MAP_LEFS)

.PHONY: spare-maps-grade100
