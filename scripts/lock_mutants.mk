# Hand-made mutants of the CTRL lock in the source of release 3.0. Each
# patch in tests/lock_mutants is applied to its own copy of build/lp/src,
# and the bench's lock and registers runs, then the own lock read test,
# must fail on every one. Included by the Makefile after scripts/lp.mk and
# scripts/lock_read.mk.

include tools/lock_mutants_sim.mk

LOCK_MUTANTS_DIR ?= $(BUILD)/lock-mutants
LOCK_MUTANTS_EXTRA ?=
LOCK_MUTANTS_PATCHES = $(sort $(wildcard tests/lock_mutants/*.patch)) $(LOCK_MUTANTS_EXTRA)
LOCK_MUTANTS_NAMES = $(basename $(notdir $(LOCK_MUTANTS_PATCHES)))
LOCK_MUTANTS_RUNS := lock registers
LOCK_MUTANTS_JOBS := 2
LOCK_MUTANTS_LIMIT_S := 60
LOCK_MUTANTS_EQUIVALENT := tests/lock_mutants/equivalent/lock_set_rewritten.patch

lock_mutants_files = $(call json_list,$(LP_DIR)/design.json,["files"]) \
  $(call json_list,$(LP_DIR)/design.json,["bench"]["files"])

# $(call lock_mutant_patch,PATCH,DIR)
define lock_mutant_patch
if grep '^+++ ' $(1) | grep -qv '^+++ b/rtl/hsr_regs.sv'; then \
  echo "error: the patch changes more than rtl/hsr_regs.sv"; exit 0; fi; \
if ! patch -p1 -s --fuzz 0 --no-backup-if-mismatch -d $(2)/src < $(1) > $(2)/patch.log 2>&1; then \
  echo "error: the patch does not apply, see $(2)/patch.log"; exit 0; fi;
endef

# $(call lock_mutant_verdict,PATCH,DIR) prints "killed RUN", "passed" or
# "error REASON", with no PATCH for the unmutated copy. The runs stop at
# the first that fails. A run that the bench's own watchdog ends is an
# error, as is one that times out.
define lock_mutant_verdict
$(if $(1),$(call lock_mutant_patch,$(1),$(2))) \
files="$(subst $(LP_SRC)/,$(2)/src/,$(lock_mutants_files))"; \
for run in $(LOCK_MUTANTS_RUNS); do \
  log=$(2)/$$run.log; status=0; \
  timeout $(LOCK_MUTANTS_LIMIT_S) $(LOCK_MUTANTS_SIM) $$files --top hsr_tb --seed 1 \
    +test=$$run +period_ns=10.0 > $$log 2> $$log.err || status=$$?; \
  last=$$(tail -n 1 $$log); \
  if [ $$status -eq 124 ]; then \
    echo "error: the $$run run timed out after $(LOCK_MUTANTS_LIMIT_S) s"; exit 0; \
  elif grep -q "watchdog: run still going" $$log; then \
    echo "error: the bench's watchdog ended the $$run run"; exit 0; \
  elif [ "$$last" = "BENCH FAIL" ]; then \
    echo "killed $$run"; exit 0; \
  elif [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log; then \
    echo "error: the $$run run did not finish (exit status $$status), see $$log"; exit 0; \
  fi; \
done; \
status=0; $(call LOCK_READ_RUN,$(2)/src,$(2)/lock_read.log,1) || status=$$?; \
if [ $$status -eq 1 ]; then echo "killed lock_read"; exit 0; \
elif [ $$status -ne 0 ]; then echo "error: the lock_read run reached no verdict, see $(2)/lock_read.log"; exit 0; fi; \
echo "passed"
endef

define lock_mutant_rule
$(LOCK_MUTANTS_DIR)/$(1)/verdict: $(2) $(LP_DIR)/design.json FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D) && cp -r $(LP_SRC) $$(@D)/src
	@($$(call lock_mutant_verdict,$(2),$$(@D))) > $$@
endef

$(foreach patch,$(LOCK_MUTANTS_PATCHES),$(eval $(call lock_mutant_rule,$(basename $(notdir $(patch))),$(patch))))
$(eval $(call lock_mutant_rule,unmutated,))

# unmutated copy first, then the mutants side by side
lock-mutants: $(LP_DIR)/design.json
	@rm -rf $(LOCK_MUTANTS_DIR)/unmutated $(addprefix $(LOCK_MUTANTS_DIR)/,$(LOCK_MUTANTS_NAMES))
	@echo "lock mutants: the $(LOCK_MUTANTS_RUNS) runs and the lock read test on the unmutated copy"
	@$(MAKE) --no-print-directory $(LOCK_MUTANTS_DIR)/unmutated/verdict
	@verdict=$$(cat $(LOCK_MUTANTS_DIR)/unmutated/verdict); \
	if [ "$$verdict" != "passed" ]; then \
	  echo "FAIL lock-mutants: the unmutated copy does not pass ($$verdict), see $(LOCK_MUTANTS_DIR)/unmutated"; exit 1; fi
	@echo "lock mutants: $(words $(LOCK_MUTANTS_NAMES)) mutants, $(LOCK_MUTANTS_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(LOCK_MUTANTS_JOBS) \
	  $(addsuffix /verdict,$(addprefix $(LOCK_MUTANTS_DIR)/,$(LOCK_MUTANTS_NAMES))) || true
	@killed=0; survived=0; errors=0; \
	for name in $(LOCK_MUTANTS_NAMES); do \
	  dir=$(LOCK_MUTANTS_DIR)/$$name; \
	  verdict=$$(cat $$dir/verdict 2> /dev/null || echo "error: no verdict was written"); \
	  case "$$verdict" in \
	    "killed "*) \
	      killed=$$((killed + 1)); run=$${verdict#killed }; \
	      first=$$(grep -m 1 -E "^ERROR at|LOCK READ MISMATCH" $$dir/$$run.log | sed -e 's/^ERROR at [^)]*): //' -e 's/.*LOCK READ MISMATCH: //' | cut -c1-110 || true); \
	      printf '  %-26s killed by the %s run: %s\n' $$name $$run "$$first";; \
	    passed) \
	      survived=$$((survived + 1)); printf '  %-26s SURVIVED\n' $$name;; \
	    *) \
	      errors=$$((errors + 1)); printf '  %-26s ERROR %s\n' $$name "$${verdict#error: }";; \
	  esac; \
	done; \
	echo "lock mutants: $$killed killed, $$survived survived, $$errors errors of $(words $(LOCK_MUTANTS_NAMES))"; \
	test $$survived -eq 0 && test $$errors -eq 0

# The target again with a mutant that the bench cannot see. It must report
# that mutant as a survivor and fail.
lock-mutants-bad: $(LP_DIR)/design.json
	@mkdir -p $(LOCK_MUTANTS_DIR)
	@name=$(basename $(notdir $(LOCK_MUTANTS_EQUIVALENT))); log=$(LOCK_MUTANTS_DIR)/bad.log; status=0; \
	$(MAKE) --no-print-directory lock-mutants LOCK_MUTANTS_EXTRA=$(LOCK_MUTANTS_EQUIVALENT) \
	  LOCK_MUTANTS_DIR=$(LOCK_MUTANTS_DIR)/bad > $$log 2>&1 || status=$$?; \
	sed 's/^/  /' $$log; \
	if [ $$status -eq 0 ]; then \
	  echo "MISS lock-mutants-bad: the target passed with $$name among the mutants"; exit 1; \
	elif ! grep -Eq "^ +$$name +SURVIVED$$" $$log; then \
	  echo "FAIL lock-mutants-bad: the target failed without reporting $$name as a survivor, see $$log"; exit 1; \
	fi; \
	echo "PASS lock-mutants-bad: the target fails on $$name, which the bench cannot see"

.PHONY: lock-mutants lock-mutants-bad
