# Trace of the grade partition's survivor 29, eval_pass without its reset:
# the locked bench on the grade copy and on a build copy of it that loads
# eval_pass at every edge, compared edge by edge. Included by the Makefile
# after scripts/grade100.mk.

TRACE_DIR ?= $(BUILD)/trace/eval_pass
TRACE_LOAD ?= pass_index
TRACE_MUTANT := $(TRACE_DIR)/rtl/hsr_part_setup.sv
TRACE_RUNS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(GRADE_DIR)/design.json"))["bench"]["plusargs"]))' 2>/dev/null)
trace_files = $(shell $(call grade_files,$(GRADE_DIR)/design.json)) \
  $(addprefix $(GRADE_SRC)/,model/hsr_model_pkg.sv tb/hsr_tb_pkg.sv tb/hsr_tb.sv) tests/eval_pass_trace_tb.sv
trace_files_mutant = $(subst $(GRADE_SRC)/rtl/hsr_part_setup.sv,$(TRACE_MUTANT),$(trace_files))

# The mutant moves the load of eval_pass into a flop of its own without the
# asynchronous clear, as the sign-off's lost reset does.
$(TRACE_MUTANT): $(GRADE_DIR)/design.json
	@mkdir -p $(@D)
	@awk '/^      eval_pass <= .0;$$/ || /^      eval_pass <= pass_index;$$/ { next } \
	  /^  \/\/ evaluation stage control$$/ { print "  always_ff @(posedge clk) begin"; print "    eval_pass <= $(TRACE_LOAD);"; print "  end"; print "" } \
	  { print }' $(GRADE_SRC)/rtl/hsr_part_setup.sv > $@.new
	@test "$$(diff $(GRADE_SRC)/rtl/hsr_part_setup.sv $@.new | grep -c '^[<>]')" -eq 6 || \
	  { echo "trace: the reset of eval_pass was not found in $(GRADE_SRC)/rtl/hsr_part_setup.sv"; rm -f $@.new; exit 2; }
	@mv $@.new $@

trace-eval-pass-grade100: $(TRACE_MUTANT)
	@test -n "$(TRACE_RUNS)" || { echo "trace: no bench runs read from $(GRADE_DIR)/design.json"; exit 1; }
	@status=0; \
	for run in $(TRACE_RUNS); do \
	  name=$${run#+test=}; args=$$(echo $$run | tr ',' ' '); mkdir -p $(TRACE_DIR)/$$name; \
	  $(call check_sim,eval_pass_trace_tb,$(OWN_SEED),,,$(trace_files)) $$args +period_ns=10.0 \
	    > $(TRACE_DIR)/$$name/design.log 2>&1 || true; \
	  $(call check_sim,eval_pass_trace_tb,$(OWN_SEED),,,$(trace_files_mutant)) $$args +period_ns=10.0 \
	    > $(TRACE_DIR)/$$name/mutant.log 2>&1 || true; \
	  $(PYTHON) scripts/trace_compare.py $$name $(TRACE_DIR)/$$name/design.log $(TRACE_DIR)/$$name/mutant.log \
	    | tee $(TRACE_DIR)/$$name/compare.txt || status=1; \
	done; \
	exit $$status

# The comparison is seen to fail on a copy whose eval_pass takes the
# neighbouring pass, which the pixel writes and the results must show.
trace-bad-eval-pass-grade100:
	@mkdir -p $(BUILD)/trace
	@$(MAKE) --no-print-directory trace-eval-pass-grade100 TRACE_DIR=$(BUILD)/trace/eval_pass_bad \
	  TRACE_LOAD="{pass_index[1], ~pass_index[0]}" TRACE_RUNS=+test=workload > $(BUILD)/trace/eval_pass_bad.log 2>&1 || true
	@grep -E '^(workload|  (pixel_write|ports) )' $(BUILD)/trace/eval_pass_bad.log || true
	@if grep -q '^workload: ports differ$$' $(BUILD)/trace/eval_pass_bad.log; then \
	  echo "ok: the trace comparison fails where eval_pass takes the neighbouring pass"; \
	else echo "MISS: the trace comparison finds no port difference on its bad input"; exit 1; fi

.PHONY: trace-eval-pass-grade100 trace-bad-eval-pass-grade100
