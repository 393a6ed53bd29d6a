# Included by the Makefile after tools/tools.mk and flow/flow.mk. The
# hand-off reads the final databases in $(PNR_ROOT) and never runs a layout
# stage, so a missing or stale view fails it.

HANDOFF := $(call eco_name,$(BUILD)/handoff)
HANDOFF_LOGS := $(call eco_name,$(BUILD)/handoff-logs)
HANDOFF_SOURCES := $(HANDOFF_LOGS)/sources.tsv
HANDOFF_RUN ?= unnamed
HANDOFF_MODES := func shift
HANDOFF_STA ?= sta -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_BUDGETS := $(call eco_file,runs/budgets).rst

# layout block of each level, whose flow setup and constraint sets the
# hand-off reads; the ECO'd top keeps those of release 1.0
HANDOFF_PART_BLOCK ?= hsr_part
HANDOFF_TOP_BLOCK ?= hsr_top
HANDOFF_PART_LAYOUT = $(PNR_ROOT)/$(HANDOFF_PART_BLOCK)

# constraint sets of each level, named by block unless a release reuses
# those of an earlier block
HANDOFF_PART_SDC ?= $(HANDOFF_PART_BLOCK)
HANDOFF_TOP_SDC ?= $(HANDOFF_TOP_BLOCK)
PIN_ORDERS := doc/pin_orders.rst
PIN_ORDER_DEFS = $(TOP_LAYOUT)/5_final.def $(HANDOFF_PART_LAYOUT)/5_final.def

# pins of the ECO'd top are held to release 1.0's, and those of a new
# implementation are listed against the release named here
HANDOFF_PIN_CHECK ?= $(if $(TOP_ECO),same,note)
HANDOFF_PIN_RELEASE ?=
HANDOFF_PIN_DEFS ?=

# corners and the kit's cell library of each
HANDOFF_CORNERS := ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95

# Each expanded copy is written at one corner and names the reference
# register that the source set picks there. An earlier copy for all three
# corners at once picked one register for all, and the top's port slacks at
# ss then moved by 6 ps.
# The source set read in plain OpenSTA may pick another register than the
# router on the database, since it counts the macros' clock pins among the
# sinks (12 of about 2,760 at the top, near 2 ns early at ss, which moves the
# mean by about 4 ps). The check allows each figure the measured gap
# between the two registers' clock arrivals plus the tolerance, and holds
# the gap to a tenth of the 0.1 ns boundary-pair limit.
HANDOFF_SDC_TOLERANCE_NS := 0.0005
HANDOFF_SDC_GAP_NS := 0.010

# macro views timed with each level, CORNER standing for the corner
HANDOFF_SRAM_LIB := $(KIT_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
handoff_macros_hsr_part :=
handoff_macros_hsr_top := $(HANDOFF)/hsr_part_CORNER.lib $(HANDOFF_SRAM_LIB)

# $(call handoff_block,DESIGN,LAYOUT_DIR,BLOCK,CONSTRAINTS), since an ECO'd
# top has a layout folder of its own and a grade a layout block of its own;
# the package names its files by design
handoff_env = $(call flow_env,$(3)) FLOW_RESULTS=$(2)
handoff_inputs = $(addprefix $(2)/,5_final.odb 5_final.def 5_final.v 5_final.gds 5_final.ss.spef \
  5_final.ff.spef stamps/views.sum views/done views/$(1).lef views/$(1)_ss.lib views/$(1)_tt.lib \
  views/$(1)_ff.lib) $(foreach mode,$(HANDOFF_MODES),constraints/$(4).$(mode).sdc)

# $(call handoff_copy,SOURCE,NAME) copies a file into the hand-off and
# records where it came from
handoff_copy = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\n' "$(2)" "$(1)" >> $(HANDOFF_SOURCES)
handoff_made = printf '%s\t%s\n' "$(1)" "$(2)" >> $(HANDOFF_SOURCES)

define handoff_block
	@echo "handoff: $(1)"
	@for file in $(call handoff_inputs,$(1),$(2),$(3),$(4)); do \
	  test -f $$file || { echo "handoff: $$file is missing, see make layout-gds and layout-views BLOCK=$(notdir $(2))"; exit 1; }; \
	done
	@grep -q ' $(2)/5_final.odb$$' $(2)/stamps/views.sum && \
	  grep ' $(PNR_ROOT)/' $(2)/stamps/views.sum | sha256sum --quiet -c - && \
	  (cd $(2)/views && sha256sum --quiet -c done) || \
	  { echo "handoff: the views of $(1) were not made from its final database and GDS"; exit 1; }
	@for file in 5_final.def 5_final.v 5_final.ss.spef 5_final.ff.spef; do \
	  test ! $(2)/$$file -ot $(2)/5_final.odb || \
	    { echo "handoff: $(2)/$$file is older than the final database"; exit 1; }; \
	done

	@$(call handoff_copy,$(2)/5_final.gds,$(1).gds)
	@$(call handoff_copy,$(2)/views/$(1).lef,$(1).lef)
	@$(call handoff_copy,$(2)/5_final.v,$(1).v)
	@$(call handoff_copy,$(2)/5_final.def,$(1).def)
	@for corner in ss tt ff; do \
	  $(call handoff_copy,$(2)/views/$(1)_$$corner.lib,$(1)_$$corner.lib); \
	done
	@for corner in ss ff; do \
	  $(call handoff_copy,$(2)/5_final.$$corner.spef,$(1).$$corner.spef); \
	done

	@echo "handoff: $(1) extraction at tt"
	@$(call handoff_env,$(1),$(2),$(3)) HANDOFF_CORNER=tt HANDOFF_SPEF=$(HANDOFF)/$(1).tt.spef \
	  $(PNR) scripts/extract_spef.tcl > $(HANDOFF_LOGS)/$(1).extract_tt.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/$(1).extract_tt.log; echo "handoff: extraction of $(1) failed"; exit 1; }
	@$(call handoff_made,$(1).tt.spef,scripts/extract_spef.tcl on $(2)/5_final.odb)

	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_copy,constraints/$(4).$$mode.sdc,$(1).$$mode.sdc); \
	  for entry in $(HANDOFF_CORNERS); do \
	    corner=$${entry%%:*}; \
	    echo "handoff: $(1) $$mode constraints at $$corner, expanded"; \
	    log=$(HANDOFF_LOGS)/$(1).$$mode.$$corner.expand.log; \
	    $(call handoff_env,$(1),$(2),$(3)) HANDOFF_SDC=constraints/$(4).$$mode.sdc HANDOFF_CORNER=$$corner \
	      HANDOFF_EXPANDED=$(HANDOFF)/$(1).$$mode.$$corner.expanded.sdc \
	      HANDOFF_SPEF=$(HANDOFF)/$(1).CORNER.spef HANDOFF_MACRO_LIBS="$(handoff_macros_$(1))" \
	      $(PNR) scripts/expand_sdc.tcl > $$log 2>&1 || \
	      { tail -n 20 $$log; echo "handoff: expansion of constraints/$(4).$$mode.sdc at $$corner failed"; exit 1; }; \
	    $(call handoff_made,$(1).$$mode.$$corner.expanded.sdc,scripts/expand_sdc.tcl from constraints/$(4).$$mode.sdc at $$corner on $(2)/5_final.odb); \
	  done; \
	done

	@status=0; \
	macros="$(handoff_macros_$(1))"; \
	for mode in $(HANDOFF_MODES); do \
	  for entry in $(HANDOFF_CORNERS); do \
	    corner=$${entry%%:*}; \
	    log=$(HANDOFF_LOGS)/$(1).$$mode.$$corner; \
	    export CHECK_BLOCK=$(1) CHECK_CORNER=$$corner CHECK_NETLIST=$(HANDOFF)/$(1).v \
	      CHECK_SPEF=$(HANDOFF)/$(1).$$corner.spef \
	      CHECK_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$${entry#*:}.lib $${macros//CORNER/$$corner}"; \
	    CHECK_ROLE=source CHECK_SDC=constraints/$(4).$$mode.sdc CHECK_OUT=$$log.source \
	      $(HANDOFF_STA) scripts/check_sdc.tcl > $$log.source.log 2>&1 || \
	      { status=1; tail -n 5 $$log.source.log; continue; }; \
	    CHECK_ROLE=expanded CHECK_SDC=$(HANDOFF)/$(1).$$mode.$$corner.expanded.sdc CHECK_OUT=$$log.expanded \
	      CHECK_REFERENCE=$$log.source CHECK_TOLERANCE_NS=$(HANDOFF_SDC_TOLERANCE_NS) CHECK_GAP_NS=$(HANDOFF_SDC_GAP_NS) \
	      $(HANDOFF_STA) scripts/check_sdc.tcl > $$log.expanded.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log.expanded.log | tee -a $(HANDOFF)/sdc_checks.txt || \
	      { status=1; tail -n 5 $$log.expanded.log; }; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "handoff: the expanded constraints of $(1) do not stand in for the source set"; exit 1; }

	@$(PYTHON) scripts/pin_table.py $(HANDOFF)/$(1).def $(HANDOFF)/$(1).pins.csv
	@$(call handoff_made,$(1).pins.csv,scripts/pin_table.py on $(2)/5_final.def)
endef

# An ECO must leave the top's pins as they are, so the hand-off of an
# ECO'd top holds its pin table to that of release 1.0's hand-off, and its
# pin orders to those of the integration notes and of 1.0's hand-off.
# Their head comment names the DEFs and their sums, and is left out.
PIN_REFERENCE := $(BUILD)/handoff
pin_text = sed '/^\.\. Generated by /,/^$$/d' $(1)

# $(call handoff_same_pins,PIN_TABLE,PIN_ORDERS)
define handoff_same_pins
	@test -f $(PIN_REFERENCE)/manifest.tsv || { echo "FAIL pins: no complete hand-off of release 1.0 in $(PIN_REFERENCE)"; exit 1; }
	@status=0; \
	for pair in $(1):$(PIN_REFERENCE)/hsr_top.pins.csv $(2):$(PIN_ORDERS) $(2):$(PIN_REFERENCE)/pin_orders.rst; do \
	  file=$${pair%%:*}; reference=$${pair#*:}; \
	  if [ ! -s $$file ] || [ ! -s $$reference ]; then \
	    status=1; echo "FAIL pins: $$file or $$reference is missing or empty"; \
	  elif diff <($(call pin_text,$$file)) <($(call pin_text,$$reference)) > $(HANDOFF_LOGS)/pins.diff; then \
	    echo "PASS pins: $$file equals $$reference"; \
	  else \
	    status=1; echo "FAIL pins: $$file differs from $$reference"; head -n 8 $(HANDOFF_LOGS)/pins.diff | sed 's/^/  /'; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "handoff: the top's pins differ from those of release 1.0"; exit 1; }
endef

# The pins of a new implementation are listed against those of a release,
# read from that release's final DEFs, with its pin orders made again from
# them. The listing fails only where a pin is added, dropped or moved to
# another edge or layer.
HANDOFF_PIN_RESULT = $(HANDOFF)/pins_against_$(HANDOFF_PIN_RELEASE).tsv

# $(call handoff_pins_against,DEFS,PIN_ORDERS,OUT)
define handoff_pins_against
	@for file in $(HANDOFF_PIN_DEFS); do \
	  test -f $$file || { echo "FAIL pins: $$file of release $(HANDOFF_PIN_RELEASE) is missing"; exit 1; }; \
	done
	@$(PYTHON) scripts/pin_orders.py $(HANDOFF_PIN_DEFS) $(HANDOFF_LOGS)/pin_orders_$(HANDOFF_PIN_RELEASE).rst
	@$(PYTHON) scripts/pin_compare.py $(HANDOFF_PIN_RELEASE) $(HANDOFF_PIN_DEFS) $(HANDOFF_LOGS)/pin_orders_$(HANDOFF_PIN_RELEASE).rst \
	  $(1) $(2) $(3)
endef

# $(call handoff_pins_none,TSV): a listing against the earlier release that
# must hold no difference at all, its header alone
handoff_pins_none = test "$$(wc -l < $(1))" -eq 1 || { echo "FAIL pins: $$(($$(wc -l < $(1)) - 1)) differences against release $(HANDOFF_PIN_RELEASE), none allowed, see $(1)"; exit 1; }; \
  echo "PASS pins: no difference against release $(HANDOFF_PIN_RELEASE)"

# $(call handoff_pins_order,TSV): a listing against the earlier release in
# which pins may move along their edge but keep their order along it
# (pin_compare.py already fails a pin added, dropped or moved to another
# edge or layer)
handoff_pins_order = ! awk -F'\t' '$$2 == "pin" && $$4 == "rank on edge"' $(1) | grep -q . || \
  { echo "FAIL pins: $$(awk -F'\t' '$$2 == "pin" && $$4 == "rank on edge"' $(1) | wc -l) pins change their order along their edge against release $(HANDOFF_PIN_RELEASE), see $(1)"; exit 1; }; \
  echo "PASS pins: every pin keeps its edge, layer and order along the edge against release $(HANDOFF_PIN_RELEASE); positions are listed in $(notdir $(1))"

# $(call handoff_spares,DESIGN,LAYOUT_DIR,LEVEL): the spare table of a level,
# written by the spare-cell check, which must pass on the final database;
# an ECO's list of used spares, where HANDOFF_SPARES_USED_LEVEL names one,
# marks the cells that remain
define handoff_spares
	@SPARE_DB=$(2)/5_final.odb SPARE_LEVEL=$(3) SPARE_TABLE=$(HANDOFF)/$(1).spares.tsv \
	  $(if $(HANDOFF_SPARES_USED_$(3)),SPARE_USED=$(HANDOFF_SPARES_USED_$(3))) $(PNR) scripts/spare_check.tcl \
	  > $(HANDOFF_LOGS)/spares_$(3).log 2>&1 || { grep -E '^(MISS|FAIL)' $(HANDOFF_LOGS)/spares_$(3).log | head; \
	  echo "handoff: the spare-cell check failed on $(2)/5_final.odb"; exit 1; }
	@$(call handoff_made,$(1).spares.tsv,scripts/spare_check.tcl on $(2)/5_final.odb)
	@grep -E '^(PASS|distance)' $(HANDOFF_LOGS)/spares_$(3).log
endef

# files that an ECO adds to the package, each as SOURCE:NAME
HANDOFF_EXTRA ?=

handoff:
	@case "$(HANDOFF_PIN_CHECK):$(words $(HANDOFF_PIN_RELEASE) $(HANDOFF_PIN_DEFS))" in note:* | same:* | against:3) ;; \
	  *) echo "handoff: HANDOFF_PIN_CHECK must be note, same, or against with a release and its two DEFs"; exit 1;; esac
	@test -f $(HANDOFF_BUDGETS) || { echo "handoff: $(HANDOFF_BUDGETS) is missing, see make $(call eco_name,flat-record)"; exit 1; }
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS) && : > $(HANDOFF_SOURCES)
	$(call handoff_block,hsr_part,$(HANDOFF_PART_LAYOUT),$(HANDOFF_PART_BLOCK),$(HANDOFF_PART_SDC))
	$(call handoff_block,hsr_top,$(TOP_LAYOUT),$(HANDOFF_TOP_BLOCK),$(HANDOFF_TOP_SDC))
	@$(call handoff_made,sdc_checks.txt,scripts/check_sdc.tcl in OpenSTA on the hand-off's netlists and SPEF)
	@$(call handoff_copy,$(HANDOFF_BUDGETS),budgets.rst)
	@$(PYTHON) scripts/pin_orders.py $(PIN_ORDER_DEFS) $(HANDOFF)/pin_orders.rst
	@$(call handoff_made,pin_orders.rst,scripts/pin_orders.py on $(PIN_ORDER_DEFS))
ifeq ($(HANDOFF_PIN_CHECK),note)
	@cmp -s $(HANDOFF)/pin_orders.rst $(PIN_ORDERS) || \
	  echo "handoff: note: $(PIN_ORDERS) was not made from these DEFs, make pin-orders rewrites it"
else ifeq ($(HANDOFF_PIN_CHECK),same)
	$(call handoff_same_pins,$(HANDOFF)/hsr_top.pins.csv,$(HANDOFF)/pin_orders.rst)
else
	$(call handoff_pins_against,$(HANDOFF)/hsr_top.def $(HANDOFF)/hsr_part.def,$(HANDOFF)/pin_orders.rst,$(HANDOFF_PIN_RESULT))
	@$(call handoff_made,$(notdir $(HANDOFF_PIN_RESULT)),scripts/pin_compare.py against release $(HANDOFF_PIN_RELEASE) on $(HANDOFF_PIN_DEFS))
ifeq ($(HANDOFF_PIN_NONE),1)
	@$(call handoff_pins_none,$(HANDOFF_PIN_RESULT))
endif
ifeq ($(HANDOFF_PIN_ORDER),1)
	@$(call handoff_pins_order,$(HANDOFF_PIN_RESULT))
endif
endif
ifeq ($(HANDOFF_SPARES),1)
	$(call handoff_spares,hsr_part,$(HANDOFF_PART_LAYOUT),part)
	$(call handoff_spares,hsr_top,$(TOP_LAYOUT),top)
endif
	@for entry in $(HANDOFF_EXTRA); do \
	  source=$${entry%%:*}; name=$${entry#*:}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; \
	  $(call handoff_copy,$$source,$$name); \
	done
	@$(PYTHON) scripts/manifest.py $(HANDOFF) $(HANDOFF_SOURCES) "$(HANDOFF_RUN)"

# Each hand-off check once more on a bad input, where it must fail with its
# own message, on the files of the last make handoff: the top's source set
# in place of its expanded copy, an expanded copy without its slew limit,
# with an unknown reference register or a clock buffer's output as the
# reference of clk, a source set whose figure at one port moved by 0.1 ns, a
# source set with a port that does not exist, a partition view changed after its
# stamp, a pin that no neighbour takes, an expanded copy without the
# reference register of clk for the arrival, and a file in the hand-off
# that no step made. The hand-off of an ECO'd top adds two pins of the top
# exchanged, which its pins must not match, and that of a new
# implementation a top pin renamed, which its listing of the pins against
# the earlier release must reject.
HANDOFF_BAD := $(HANDOFF_LOGS)/bad
# $(call handoff_bad_sdc_check,NAME,EXPANDED_SDC,SOURCE_FIGURES)
handoff_bad_sdc_check = CHECK_BLOCK=hsr_top CHECK_CORNER=ss CHECK_NETLIST=$(HANDOFF)/hsr_top.v \
  CHECK_SPEF=$(HANDOFF)/hsr_top.ss.spef CHECK_ROLE=expanded CHECK_REFERENCE=$(3) \
  CHECK_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF)/hsr_part_ss.lib $(HANDOFF_SRAM_LIB)" \
  CHECK_SDC=$(2) CHECK_OUT=$(HANDOFF_BAD)/$(1) CHECK_TOLERANCE_NS=$(HANDOFF_SDC_TOLERANCE_NS) \
  CHECK_GAP_NS=$(HANDOFF_SDC_GAP_NS) $(HANDOFF_STA) scripts/check_sdc.tcl
HANDOFF_BAD_SOURCE := $(HANDOFF_LOGS)/hsr_top.func.ss.source

handoff-bad-prepare:
	@test -f $(HANDOFF)/manifest.tsv || { echo "handoff-bad: no complete hand-off in $(HANDOFF), make handoff first"; exit 2; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

handoff-bad-sdc-source: handoff-bad-prepare
	@cp constraints/$(HANDOFF_TOP_SDC).func.sdc $(HANDOFF_BAD)/sdc_source.sdc
	@$(call handoff_bad_sdc_check,sdc_source,$(HANDOFF_BAD)/sdc_source.sdc,$(HANDOFF_BAD_SOURCE))

handoff-bad-sdc-slew: handoff-bad-prepare
	@grep -v '^set_max_transition' $(HANDOFF)/hsr_top.func.ss.expanded.sdc > $(HANDOFF_BAD)/sdc_slew.sdc || true
	@! cmp -s $(HANDOFF)/hsr_top.func.ss.expanded.sdc $(HANDOFF_BAD)/sdc_slew.sdc || { echo "handoff-bad: no slew limit to take out"; exit 2; }
	@$(call handoff_bad_sdc_check,sdc_slew,$(HANDOFF_BAD)/sdc_slew.sdc,$(HANDOFF_BAD_SOURCE))

handoff-bad-sdc-register: handoff-bad-prepare
	@sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $(HANDOFF)/hsr_top.func.ss.expanded.sdc > $(HANDOFF_BAD)/sdc_register.sdc
	@grep -q no_such_register $(HANDOFF_BAD)/sdc_register.sdc || { echo "handoff-bad: no reference pin to rename"; exit 2; }
	@$(call handoff_bad_sdc_check,sdc_register,$(HANDOFF_BAD)/sdc_register.sdc,$(HANDOFF_BAD_SOURCE))

# the clock root buffer's output, a clock pin far ahead of any register, as
# the reference of clk
handoff-bad-sdc-gap: handoff-bad-prepare
	@sed '/get_clocks {clk}/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {clkbuf_0_clk\/X}]/' \
	  $(HANDOFF)/hsr_top.func.ss.expanded.sdc > $(HANDOFF_BAD)/sdc_gap.sdc
	@grep -q 'clkbuf_0_clk/X' $(HANDOFF_BAD)/sdc_gap.sdc || { echo "handoff-bad: no reference pin of clk to replace"; exit 2; }
	@$(call handoff_bad_sdc_check,sdc_gap,$(HANDOFF_BAD)/sdc_gap.sdc,$(HANDOFF_BAD_SOURCE))

# the source set's setup slack at prim_ready 0.1 ns larger, beyond any gap
# that the check allows
handoff-bad-sdc-figure: handoff-bad-prepare
	@cp $(HANDOFF_BAD_SOURCE).sdc $(HANDOFF_BAD)/figure_source.sdc
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "port" && $$2 == "prim_ready" { $$3 = sprintf("%.6f", $$3 + 0.1); moved = 1 } { print } \
	  END { exit !moved }' $(HANDOFF_BAD_SOURCE).tsv > $(HANDOFF_BAD)/figure_source.tsv || \
	  { echo "handoff-bad: no figure of prim_ready to move"; exit 2; }
	@$(call handoff_bad_sdc_check,sdc_figure,$(HANDOFF)/hsr_top.func.ss.expanded.sdc,$(HANDOFF_BAD)/figure_source)

handoff-bad-expand: handoff-bad-prepare
	@{ cat constraints/$(HANDOFF_PART_SDC).func.sdc; echo 'set_load 0.010 [get_ports no_such_port]'; } > $(HANDOFF_BAD)/expand.sdc
	@$(call flow_env,$(HANDOFF_PART_BLOCK)) HANDOFF_SDC=$(abspath $(HANDOFF_BAD))/expand.sdc HANDOFF_CORNER=ss HANDOFF_EXPANDED=$(HANDOFF_BAD)/expand.expanded.sdc \
	  HANDOFF_SPEF=$(HANDOFF)/hsr_part.CORNER.spef $(PNR) scripts/expand_sdc.tcl

BAD_PART_LAYOUT = $(HANDOFF_BAD)/pnr/$(HANDOFF_PART_BLOCK)

handoff-bad-views: handoff-bad-prepare
	@mkdir -p $(HANDOFF_BAD)/pnr && cp -rs $(abspath $(HANDOFF_PART_LAYOUT)) $(HANDOFF_BAD)/pnr/
	@sed 's| $(PNR_ROOT)/| $(HANDOFF_BAD)/pnr/|' $(HANDOFF_PART_LAYOUT)/stamps/views.sum > $(HANDOFF_BAD)/views.sum
	@rm $(BAD_PART_LAYOUT)/stamps/views.sum && mv $(HANDOFF_BAD)/views.sum $(BAD_PART_LAYOUT)/stamps/views.sum
	@rm $(BAD_PART_LAYOUT)/views/hsr_part_tt.lib
	@{ cat $(HANDOFF_PART_LAYOUT)/views/hsr_part_tt.lib; echo "/* changed after the views were stamped */"; } \
	  > $(BAD_PART_LAYOUT)/views/hsr_part_tt.lib
	@$(MAKE) --no-print-directory handoff PNR_ROOT=$(HANDOFF_BAD)/pnr HANDOFF=$(HANDOFF_BAD)/views \
	  HANDOFF_LOGS=$(HANDOFF_BAD)/views_logs

handoff-bad-pin-orders: handoff-bad-prepare
	@sed 's/^\(\s*- \)scan_mode /\1debug_mode /' $(HANDOFF)/hsr_top.def > $(HANDOFF_BAD)/hsr_top.def
	@grep -q 'debug_mode' $(HANDOFF_BAD)/hsr_top.def || { echo "handoff-bad: no scan_mode pin to rename"; exit 2; }
	@$(PYTHON) scripts/pin_orders.py $(HANDOFF_BAD)/hsr_top.def $(HANDOFF)/hsr_part.def $(HANDOFF_BAD)/pin_orders.rst

handoff-bad-pin-exchange: handoff-bad-prepare
	@sed -e 's/^\(\s*- \)prim_data\[0\] + NET prim_data\[0\] /\1exchanged + NET exchanged /' \
	  -e 's/^\(\s*- \)prim_data\[1\] + NET prim_data\[1\] /\1prim_data[0] + NET prim_data[0] /' \
	  -e 's/^\(\s*- \)exchanged + NET exchanged /\1prim_data[1] + NET prim_data[1] /' \
	  $(HANDOFF)/hsr_top.def > $(HANDOFF_BAD)/exchanged.def
	@test "$$(cmp -l $(HANDOFF)/hsr_top.def $(HANDOFF_BAD)/exchanged.def | wc -l)" -eq 4 || \
	  { echo "handoff-bad: prim_data[0] and prim_data[1] were not exchanged"; exit 2; }
	@$(PYTHON) scripts/pin_table.py $(HANDOFF_BAD)/exchanged.def $(HANDOFF_BAD)/exchanged.pins.csv
	@$(PYTHON) scripts/pin_orders.py $(HANDOFF_BAD)/exchanged.def $(HANDOFF)/hsr_part.def $(HANDOFF_BAD)/exchanged_pin_orders.rst
	$(call handoff_same_pins,$(HANDOFF_BAD)/exchanged.pins.csv,$(HANDOFF_BAD)/exchanged_pin_orders.rst)

# a top pin renamed, which the listing against the earlier release must
# count as one pin dropped and one added
handoff-bad-pin-against: handoff-bad-prepare
	@sed 's/^\(\s*- \)scan_mode /\1debug_mode /' $(HANDOFF)/hsr_top.def > $(HANDOFF_BAD)/renamed.def
	@grep -q 'debug_mode' $(HANDOFF_BAD)/renamed.def || { echo "handoff-bad: no scan_mode pin to rename"; exit 2; }
	@$(PYTHON) scripts/pin_compare.py $(HANDOFF_PIN_RELEASE) $(HANDOFF_PIN_DEFS) $(HANDOFF_LOGS)/pin_orders_$(HANDOFF_PIN_RELEASE).rst \
	  $(HANDOFF_BAD)/renamed.def $(HANDOFF)/hsr_part.def $(HANDOFF)/pin_orders.rst $(HANDOFF_BAD)/renamed_pins.tsv

# a listing against the earlier release with one difference, where none is
# allowed
handoff-bad-pin-none: handoff-bad-prepare
	@cp $(HANDOFF_PIN_RESULT) $(HANDOFF_BAD)/pins_one_difference.tsv
	@printf 'hsr_top\tpin\tscan_mode\talong_um\t10.000\t10.460\t0.460\n' >> $(HANDOFF_BAD)/pins_one_difference.tsv
	@$(call handoff_pins_none,$(HANDOFF_BAD)/pins_one_difference.tsv)

# an expanded copy whose budgets on clk name no reference register
handoff-bad-arrival: handoff-bad-prepare
	@sed '/get_clocks {clk}/s/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/hsr_top.func.ss.expanded.sdc > $(HANDOFF_BAD)/arrival.sdc
	@! grep -q 'get_clocks {clk}.*-reference_pin' $(HANDOFF_BAD)/arrival.sdc || { echo "handoff-bad: a reference pin of clk is left"; exit 2; }
	@ARRIVAL_CORNER=ss ARRIVAL_NETLIST=$(HANDOFF)/hsr_top.v ARRIVAL_SPEF=$(HANDOFF)/hsr_top.ss.spef ARRIVAL_SDC=$(HANDOFF_BAD)/arrival.sdc \
	  ARRIVAL_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF)/hsr_part_ss.lib $(HANDOFF_SRAM_LIB)" \
	  $(HANDOFF_STA) scripts/reference_arrival.tcl

handoff-bad-manifest: handoff-bad-prepare
	@mkdir -p $(HANDOFF_BAD)/manifest && cp $(HANDOFF)/budgets.rst $(HANDOFF)/sdc_checks.txt $(HANDOFF_BAD)/manifest/
	@printf 'budgets.rst\truns/budgets.rst\n' > $(HANDOFF_BAD)/manifest_sources.tsv
	@$(PYTHON) scripts/manifest.py $(HANDOFF_BAD)/manifest $(HANDOFF_BAD)/manifest_sources.tsv bad-input

HANDOFF_BAD_INPUTS := handoff-bad-sdc-source handoff-bad-sdc-slew handoff-bad-sdc-register handoff-bad-sdc-gap handoff-bad-sdc-figure \
  handoff-bad-expand handoff-bad-views handoff-bad-pin-orders handoff-bad-arrival handoff-bad-manifest \
  $(if $(filter same,$(HANDOFF_PIN_CHECK)),handoff-bad-pin-exchange) $(if $(filter against,$(HANDOFF_PIN_CHECK)),handoff-bad-pin-against) \
  $(if $(filter 1,$(HANDOFF_PIN_NONE)),handoff-bad-pin-none)
handoff_expect_handoff-bad-sdc-source := ^FAIL: reading .*the constraints source
handoff_expect_handoff-bad-sdc-slew := ^FAIL: hsr_top ss: the constraints differ
handoff_expect_handoff-bad-sdc-register := ^FAIL: reading .*no_such_register
handoff_expect_handoff-bad-sdc-gap := ^FAIL: hsr_top ss: the reference registers of clk
handoff_expect_handoff-bad-sdc-figure := ^FAIL: hsr_top ss: 1 figures differ .*prim_ready
handoff_expect_handoff-bad-expand := ^FLOW-FAIL: constraints .*no_such_port
handoff_expect_handoff-bad-views := ^handoff: the views of hsr_part were not made
handoff_expect_handoff-bad-pin-orders := ^pin_orders: top pins without a neighbour
handoff_expect_handoff-bad-arrival := ^FAIL: .*arrival.sdc names no reference register of clk
handoff_expect_handoff-bad-manifest := ^manifest: no source is recorded
handoff_expect_handoff-bad-pin-exchange := ^FAIL pins: .*exchanged.pins.csv differs from
handoff_expect_handoff-bad-pin-against := ^FAIL pins: 2 pins added, dropped or moved .*debug_mode
handoff_expect_handoff-bad-pin-none := ^FAIL pins: 1 differences against release

handoff-bad-inputs:
	@missed=0; \
	$(foreach check,$(HANDOFF_BAD_INPUTS),\
	  log=$(HANDOFF_LOGS)/$(check).log; \
	  if $(MAKE) --no-print-directory $(check) > $$log 2>&1; then \
	    missed=$$((missed + 1)); echo "MISS: $(check) passed on its bad input, see $$log"; \
	  elif grep -qE '$(handoff_expect_$(check))' $$log; then \
	    echo "ok: $(check) fails on its bad input"; grep -m 1 -E '$(handoff_expect_$(check))' $$log | cut -c1-160 | sed 's/^/  /'; \
	  else missed=$$((missed + 1)); echo "MISS: $(check) failed for another reason, see $$log"; tail -n 3 $$log; fi;) \
	test $$missed -eq 0

# Clock arrival at the reference register of each clock of the top, as
# its expanded copies name them, derated as the constraint sets derate it.
# The chip's tree must reach the block's clock pins early by about this.
handoff-arrival:
	@test -f $(HANDOFF)/manifest.tsv || { echo "handoff-arrival: no complete hand-off in $(HANDOFF), make handoff first"; exit 1; }
	@for entry in $(HANDOFF_CORNERS); do \
	  corner=$${entry%%:*}; \
	  log=$(HANDOFF_LOGS)/arrival.$$corner.log; \
	  ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(HANDOFF)/hsr_top.v ARRIVAL_SPEF=$(HANDOFF)/hsr_top.$$corner.spef \
	    ARRIVAL_SDC=$(HANDOFF)/hsr_top.func.$$corner.expanded.sdc \
	    ARRIVAL_LIBS="$(KIT_CELLS)/lib/sky130_fd_sc_hd__$${entry#*:}.lib $(HANDOFF)/hsr_part_$$corner.lib $(HANDOFF_SRAM_LIB)" \
	    $(HANDOFF_STA) scripts/reference_arrival.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  test "$$(grep -c '^arrival' $$log)" -eq 2 || { tail -n 5 $$log; echo "handoff-arrival: no arrivals at $$corner"; exit 1; }; \
	  grep '^arrival' $$log; \
	done

# the pin order tables of the integration notes, from the final DEFs
pin-orders:
	@for file in $(PIN_ORDER_DEFS); do test -f $$file || { echo "pin orders: $$file is missing"; exit 1; }; done
	@$(PYTHON) scripts/pin_orders.py $(PIN_ORDER_DEFS) $(PIN_ORDERS)

.PHONY: handoff handoff-arrival pin-orders handoff-bad-prepare handoff-bad-inputs $(HANDOFF_BAD_INPUTS) handoff-bad-pin-exchange \
  handoff-bad-pin-against
