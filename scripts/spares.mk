# Own check of the spare cells of the grade (Specification, section Spare
# cells), on the routed databases of both levels, on the placed partition in
# CI, and against six bad inputs made from the placed partition. After the
# metal ECO of release 2.2 it checks the ECO'd top with the ECO's used list.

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
  clock:'not from an ungated branch' q_load:'other loads besides the chain' chain_end:'spare_i11_ff_0 ends chain' \
  inverted:'through an odd number of inverters'
SPARE_BAD_DB ?= $(PNR_ROOT)/hsr_part_100mhz/2_place.odb
SPARE_BAD_DIR ?= $(SPARE_DIR)/bad
spare-bad-inputs-grade100: $(SPARE_BAD_DB)
	@mkdir -p $(SPARE_BAD_DIR)
	@status=0; \
	for case in $(SPARE_BAD_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  SPARE_DB=$< SPARE_BAD=$$name SPARE_OUT=$(SPARE_BAD_DIR)/$$name.odb $(PNR) scripts/spare_bad.tcl \
	    > $(SPARE_BAD_DIR)/$$name.make.log 2>&1 || { echo "FAIL spare-bad $$name: the bad input was not made"; \
	    tail -5 $(SPARE_BAD_DIR)/$$name.make.log; status=1; continue; }; \
	  if SPARE_DB=$(SPARE_BAD_DIR)/$$name.odb SPARE_LEVEL=part $(PNR) scripts/spare_check.tcl > $(SPARE_BAD_DIR)/$$name.log 2>&1; then \
	    echo "FAIL spare-bad $$name: the check passed"; status=1; \
	  elif grep -q "^MISS spare: .*$$pattern" $(SPARE_BAD_DIR)/$$name.log; then \
	    echo "PASS spare-bad $$name: $$(grep -m1 "^MISS spare: .*$$pattern" $(SPARE_BAD_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL spare-bad $$name: the check failed without the miss '$$pattern'"; tail -5 $(SPARE_BAD_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: spare-check-grade100 spare-check-placed-grade100 spare-bad-inputs-grade100

# The release 2.1 top is checked first, without a used list, and its table
# is the reference for the ECO'd top, so that no spare may move, change its
# clock net or its place in a chain. The ECO'd top's table is the hand-off's
# table of the spares that remain.
SPARE_ECO2_TOP := $(PNR_ROOT)/hsr_top_eco2
SPARE_ECO2_USED := $(SPARE_ECO2_TOP)/eco/used_spares.tsv
SPARE_ECO2_DIR := $(SPARE_DIR)/eco2
spare-check-eco2: $(PNR_ROOT)/hsr_top_100mhz/5_final.odb $(SPARE_ECO2_TOP)/5_final.odb
	@mkdir -p $(SPARE_ECO2_DIR)
	@$(call SPARE_RUN,$(PNR_ROOT)/hsr_top_100mhz/5_final.odb,top,$(SPARE_ECO2_DIR)/release21_top_spares.tsv,$(SPARE_ECO2_DIR)/release21_top.log)
	@SPARE_USED=$(SPARE_ECO2_USED) SPARE_REFERENCE=$(SPARE_ECO2_DIR)/release21_top_spares.tsv \
	  $(call SPARE_RUN,$(SPARE_ECO2_TOP)/5_final.odb,top,$(SPARE_ECO2_DIR)/hsr_top_spares.tsv,$(SPARE_ECO2_DIR)/top.log)

# bad used lists on the ECO'd top: the mux's select cut from its tie but
# left out of the list, a free input listed while the database keeps it
# tied, a list that is not there and one with a short line
SPARE_ECO2_BAD_CASES := unlisted:'spare_b4_mux2_0/S is not on its island.s tie .*the used list does not name it' \
  tied:'spare_b4_nand2_0/A is still on its island.s tie' missing:'used list .* not found' short:'line 3 is not five fields'
spare-bad-inputs-eco2: $(SPARE_ECO2_TOP)/5_final.odb
	@mkdir -p $(SPARE_ECO2_DIR)/bad
	@test -f $(SPARE_ECO2_USED) || { echo "FAIL spare-bad-eco2: $(SPARE_ECO2_USED) not found"; exit 1; }
	@cd $(SPARE_ECO2_DIR)/bad && rm -f unlisted.tsv tied.tsv missing.tsv short.tsv && \
	awk -F'\t' '!($$1 == "spare_b4_mux2_0" && $$3 == "S")' $(abspath $(SPARE_ECO2_USED)) > unlisted.tsv && \
	cp $(abspath $(SPARE_ECO2_USED)) tied.tsv && \
	printf 'spare_b4_nand2_0\tsky130_fd_sc_hd__nand2_2\tA\tnet40252\tspare_b4_lo\n' >> tied.tsv && \
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 3 { NF = 4 } { print }' $(abspath $(SPARE_ECO2_USED)) > short.tsv && \
	test $$(wc -l < unlisted.tsv) -eq $$(($$(wc -l < $(abspath $(SPARE_ECO2_USED))) - 1)) || \
	  { echo "FAIL spare-bad-eco2 unlisted: the list holds no row spare_b4_mux2_0 S"; exit 1; }
	@status=0; \
	for case in $(SPARE_ECO2_BAD_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  if SPARE_DB=$(SPARE_ECO2_TOP)/5_final.odb SPARE_LEVEL=top SPARE_USED=$(SPARE_ECO2_DIR)/bad/$$name.tsv $(PNR) scripts/spare_check.tcl \
	    > $(SPARE_ECO2_DIR)/bad/$$name.log 2>&1; then \
	    echo "FAIL spare-bad-eco2 $$name: the check passed"; status=1; \
	  elif grep -qE "^(MISS|FAIL) spare: .*$$pattern" $(SPARE_ECO2_DIR)/bad/$$name.log; then \
	    echo "PASS spare-bad-eco2 $$name: $$(grep -m1 -E "^(MISS|FAIL) spare: .*$$pattern" $(SPARE_ECO2_DIR)/bad/$$name.log)"; \
	  else \
	    echo "FAIL spare-bad-eco2 $$name: the check failed without '$$pattern'"; tail -5 $(SPARE_ECO2_DIR)/bad/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: spare-check-eco2 spare-bad-inputs-eco2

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
