# Reads with write data never set the CTRL lock, on the source of release
# 3.0. Included by the Makefile after scripts/own.mk and scripts/lp.mk.

include tools/lock_read_sim.mk

LOCK_READ_DIR := $(BUILD)/lock-read
LOCK_READ_BENCH := tests/lock_read_tb.sv
LOCK_READ_MUTANT := tests/lock_mutants/10_lock_set_by_read.patch
LOCK_READ_SEED ?= 1
LOCK_READ_PERIOD_NS := 10.0
LOCK_READ_LIMIT_S := 60
LOCK_READ_LOG ?= $(LOCK_READ_DIR)/on/sim.log

lock_read_files = $(call json_list,$(LP_DIR)/design.json,["files"])

# $(call LOCK_READ_RUN,SOURCE_DIR,LOG[,THREADS]) runs the test on a copy of
# $(LP_SRC) and prints nothing. It exits 0 on TEST PASS, 1 on TEST FAIL with
# a lock mismatch, and 2 where the run reached no verdict (a missing file, a
# time-out, a crash or a fault of the bench itself).
LOCK_READ_RUN = ( \
  mkdir -p $(dir $(2)); rm -f $(2); : > $(2).err; \
  files="$(subst $(LP_SRC)/,$(1)/,$(lock_read_files))"; \
  test -n "$$files" || { echo "no RTL file list in $(LP_DIR)/design.json" > $(2); exit 2; }; \
  for file in $$files $(LOCK_READ_BENCH); do \
    test -f $$file || { echo "$$file is missing" > $(2); exit 2; }; \
  done; \
  status=0; \
  timeout $(LOCK_READ_LIMIT_S) $(call lock_read_sim,$(LOCK_READ_SEED),$$files $(LOCK_READ_BENCH),$(or $(3),$(LOCK_READ_THREADS))) \
    +period_ns=$(LOCK_READ_PERIOD_NS) > $(2) 2> $(2).err || status=$$?; \
  last=$$(tail -n 1 $(2)); \
  verdicts=$$(grep -c -E "^TEST (PASS|FAIL)$$" $(2)); \
  if [ $$status -eq 0 ] && [ "$$last" = "TEST PASS" ] && [ $$verdicts -eq 1 ] && \
     grep -q "^LOCK READ: " $(2) && ! grep -q "^ERROR" $(2); then exit 0; fi; \
  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ "$$last" = "TEST FAIL" ] && [ $$verdicts -eq 1 ] && \
     grep -q "LOCK READ MISMATCH" $(2) && ! grep -q "LOCK READ bench" $(2); then exit 1; fi; \
  exit 2 )

# $(call lock_read_verdict,NAME,LOG) after status is set by LOCK_READ_RUN
lock_read_verdict = \
  case $$status in \
    0) echo "PASS $(1): $$(grep -m 1 '^LOCK READ: ' $(2) | cut -c 12-)";; \
    1) echo "FAIL $(1): $$(grep -m 1 'LOCK READ MISMATCH' $(2) | sed 's/.*LOCK READ MISMATCH: //')"; exit 1;; \
    *) tail -n 5 $(2) $(2).err; echo "FAIL $(1): the test reached no verdict, see $(2)"; exit 1;; \
  esac

lock-read: $(LP_DIR)/design.json
	@echo "lock read: $(LP_SRC), clk $(LOCK_READ_PERIOD_NS) ns"
	@status=0; $(call LOCK_READ_RUN,$(LP_SRC),$(LOCK_READ_DIR)/run/sim.log) || status=$$?; \
	$(call lock_read_verdict,lock-read,$(LOCK_READ_DIR)/run/sim.log)

# any copy of the source, such as a mutant's: make lock-read-on DIR=COPY
lock-read-on: $(LP_DIR)/design.json
	@test -n "$(DIR)" || { echo "FAIL lock-read-on: give a copy of $(LP_SRC) as DIR"; exit 1; }
	@test -d "$(DIR)/rtl" || { echo "FAIL lock-read-on: $(DIR) holds no rtl folder"; exit 1; }
	@echo "lock read: $(DIR), clk $(LOCK_READ_PERIOD_NS) ns"
	@status=0; $(call LOCK_READ_RUN,$(DIR),$(LOCK_READ_LOG)) || status=$$?; \
	$(call lock_read_verdict,lock-read-on $(DIR),$(LOCK_READ_LOG))

# The copy with a CTRL read that sets LOCK. The check passes only where the
# test reports a lock mismatch on it.
LOCK_READ_BAD := $(LOCK_READ_DIR)/bad

lock-read-bad: $(LP_DIR)/design.json
	@rm -rf $(LOCK_READ_BAD) && mkdir -p $(LOCK_READ_BAD) && cp -r $(LP_SRC) $(LOCK_READ_BAD)/src
	@patch -p1 -s --fuzz 0 --no-backup-if-mismatch -d $(LOCK_READ_BAD)/src < $(LOCK_READ_MUTANT) > $(LOCK_READ_BAD)/patch.log 2>&1 || \
	  { echo "FAIL lock-read-bad: $(LOCK_READ_MUTANT) does not apply, see $(LOCK_READ_BAD)/patch.log"; exit 1; }
	@! cmp -s $(LP_SRC)/rtl/hsr_regs.sv $(LOCK_READ_BAD)/src/rtl/hsr_regs.sv || \
	  { echo "FAIL lock-read-bad: the patch left hsr_regs.sv unchanged"; exit 1; }
	@{ diff $(LP_SRC)/rtl/hsr_regs.sv $(LOCK_READ_BAD)/src/rtl/hsr_regs.sv || true; } | sed -n 's/^\([<>]\) */  \1 /p'
	@status=0; $(call LOCK_READ_RUN,$(LOCK_READ_BAD)/src,$(LOCK_READ_BAD)/sim.log) || status=$$?; \
	case $$status in \
	  0) echo "MISS lock-read-bad: the test passed on $(LOCK_READ_MUTANT)"; exit 1;; \
	  1) echo "PASS lock-read-bad: the test fails on $(LOCK_READ_MUTANT): $$(grep -m 1 'LOCK READ MISMATCH' $(LOCK_READ_BAD)/sim.log | sed 's/.*LOCK READ MISMATCH: //')";; \
	  *) tail -n 5 $(LOCK_READ_BAD)/sim.log $(LOCK_READ_BAD)/sim.log.err; \
	     echo "FAIL lock-read-bad: the test reached no verdict on the mutant, see $(LOCK_READ_BAD)/sim.log"; exit 1;; \
	esac

.PHONY: lock-read lock-read-on lock-read-bad
