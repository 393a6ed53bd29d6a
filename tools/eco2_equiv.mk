# equivalence of the release 2.2 edit with the resynthesized patched top,
# included at the end of scripts/eco2.mk

ECO2_EQUIV_NETLIST ?= $(ECO2_LAYOUT)/6_edit.v
ECO2_EQUIV_GOLDEN ?= $(ECO2_SYNTH)/hsr_top.v
ECO2_EQUIV_ROOT := $(BUILD)/equiv/hsr_top_eco2
ECO2_EQUIV_DIR ?= $(ECO2_EQUIV_ROOT)/$(basename $(notdir $(ECO2_EQUIV_NETLIST)))
ECO2_EQUIV_CLOCKS := clk cfg_clk
ECO2_EQUIV_LIBS = $(SLOW_LIB) $(KIT_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(PNR_ROOT)/hsr_part_100mhz/views/hsr_part_ss.lib
ECO2_SPARES := $(ECO2_LAYOUT)/eco/used_spares.tsv
ECO2_REGISTERS := $(ECO2_SYNTH)/registers.tsv
EQUIV_VERDICT = tclsh tools/equiv_verdict.tcl

# The checker pairs registers by name or by behaviour, so the spare flop that
# holds the lock needs no map. The record's pair is printed so that a run on
# a netlist without the ECO stops before the proof.
eco2-equiv:
	@for file in $(ECO2_EQUIV_NETLIST) $(ECO2_EQUIV_GOLDEN) $(ECO2_SPARES) $(ECO2_REGISTERS); do \
	  test -f $$file || { echo "equivalence: $$file is missing"; exit 1; }; done
	@spare=$$(awk -F'\t' '$$3 == "D" && $$1 ~ /^spare_/ { print $$1 }' $(ECO2_SPARES)); \
	data=$$(awk -F'\t' '$$3 == "D" && $$1 ~ /^spare_/ { print $$4 }' $(ECO2_SPARES)); \
	lock=$$(awk -F'\t' '$$1 ~ /u_regs\/lock/ && $$2 == "kept" { print $$3 }' $(ECO2_REGISTERS)); \
	test $$(echo $$spare | wc -w) -eq 1 -a $$(echo $$lock | wc -w) -eq 1 || \
	  { echo "equivalence: expected one lock flop in each record, found '$$spare' and '$$lock'"; exit 1; }; \
	cell=$$spare pin=".D($$data)" awk '$$2 == ENVIRON["cell"] { inside = 1 } inside && index($$0, ENVIRON["pin"]) { found = 1 } \
	  inside && /;/ { inside = 0 } END { exit !found }' $(ECO2_EQUIV_NETLIST) || \
	  { echo "equivalence: $$spare of $(ECO2_EQUIV_NETLIST) has no D on $$data"; exit 1; }; \
	echo "equivalence: lock register $$lock of $(notdir $(ECO2_EQUIV_GOLDEN)) is $$spare of $(notdir $(ECO2_EQUIV_NETLIST))"

	@rm -rf $(ECO2_EQUIV_DIR) && mkdir -p $(ECO2_EQUIV_DIR)/in
	@$(EQUIV_DROP_PORTS) $(ECO2_EQUIV_GOLDEN) $(ECO2_EQUIV_DIR)/in/golden.v hsr_top scan_out > $(ECO2_EQUIV_DIR)/prepare.log
	@$(EQUIV_DROP_PORTS) $(ECO2_EQUIV_NETLIST) $(ECO2_EQUIV_DIR)/in/net.v hsr_top scan_out >> $(ECO2_EQUIV_DIR)/prepare.log
	@tclsh tools/equiv_top_job.tcl $(ECO2_EQUIV_DIR)/job.yaml hsr_top $(THREADS) $(EQUIV_BUDGET_S) "$(ECO2_EQUIV_CLOCKS)" $(ECO2_EQUIV_LIBS)

	@cd $$(readlink -f $(ECO2_EQUIV_DIR)) && { status=0; $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; echo $$status > exit; }
	@$(EQUIV_VERDICT) $(ECO2_EQUIV_DIR) "$(notdir $(ECO2_EQUIV_NETLIST)) against $(notdir $(ECO2_EQUIV_GOLDEN)) of hsr_top_eco2" || \
	  { echo "equivalence: failed, see $(ECO2_EQUIV_DIR)/run.log"; exit 1; }

# The bad copy moves the select of the spare mux2 at check_enable's D onto
# the lock's next state.
ECO2_BAD_EQUIV := $(ECO2_EQUIV_ROOT)/bad
ECO2_BAD_NETLIST = $(ECO2_BAD_EQUIV)/$(basename $(notdir $(ECO2_EQUIV_NETLIST)))_bad.v
eco2-bad-equiv:
	@test -f $(ECO2_EQUIV_NETLIST) -a -f $(ECO2_SPARES) || { echo "eco2-bad-equiv: inputs are missing"; exit 2; }
	@rm -rf $(ECO2_BAD_EQUIV) && mkdir -p $(ECO2_BAD_EQUIV)
	@mux=$$(awk -F'\t' '$$2 ~ /mux2/ && $$3 == "S" { print $$1 }' $(ECO2_SPARES)); \
	lock=$$(awk -F'\t' '$$2 ~ /mux2/ && $$3 == "S" { print $$4 }' $(ECO2_SPARES)); \
	next=$$(awk -F'\t' '$$3 == "D" && $$1 ~ /^spare_/ { print $$4 }' $(ECO2_SPARES)); \
	test -n "$$mux" -a -n "$$lock" -a -n "$$next" || { echo "eco2-bad-equiv: no spare multiplexer on the lock"; exit 2; }; \
	cell=$$mux from=".S($$lock)" to=".S($$next)" awk \
	  '$$2 == ENVIRON["cell"] { inside = 1 } inside && index($$0, ENVIRON["from"]) { sub(/\.S\([^)]*\)/, ENVIRON["to"]) } inside && /;/ { inside = 0 } { print }' \
	  $(ECO2_EQUIV_NETLIST) > $(ECO2_BAD_NETLIST); \
	test $$(diff $(ECO2_EQUIV_NETLIST) $(ECO2_BAD_NETLIST) | grep -c '^>') -eq 1 || \
	  { echo "eco2-bad-equiv: the select of $$mux was not moved"; exit 2; }; \
	echo "eco2-bad-equiv: $$mux select moved from $$lock to $$next"
	@if $(MAKE) --no-print-directory eco2-equiv ECO2_EQUIV_NETLIST=$(ECO2_BAD_NETLIST) \
	  ECO2_EQUIV_DIR=$(ECO2_BAD_EQUIV)/proof > $(ECO2_BAD_EQUIV)/check.log 2>&1; then \
	  cat $(ECO2_BAD_EQUIV)/check.log; echo "MISS eco2-bad-equiv: the proof passed on a wrong select"; exit 1; fi
	@status=0; $(EQUIV_VERDICT) $(ECO2_BAD_EQUIV)/proof "$(notdir $(ECO2_BAD_NETLIST)) against $(notdir $(ECO2_EQUIV_GOLDEN)) of hsr_top_eco2" || status=$$?; \
	test $$status -eq 1 || { cat $(ECO2_BAD_EQUIV)/check.log; echo "FAIL eco2-bad-equiv: the proof ended without a difference"; exit 1; }
	@echo "PASS eco2-bad-equiv: the proof finds the wrong select"

.PHONY: eco2-equiv eco2-bad-equiv
