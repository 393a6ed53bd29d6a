# Included by the Makefile after scripts/eco2.mk, whose patched copy it
# runs on.

ECO2_BAD := $(ECO2_DIR)/bad_lock
ECO2_BAD_REGS := $(ECO2_BAD)/rtl/hsr_regs.sv
ECO2_BAD_FILES = $(patsubst $(ECO2_SRC)/rtl/hsr_regs.sv,$(ECO2_BAD_REGS),$(call json_list,$(ECO2_DIR)/design.json,["files"]))
ECO2_BENCH_FILES = $(call json_list,$(ECO2_DIR)/design.json,["bench"]["files"])
ECO2_LOCK_LIMIT_S := 120

# $(call eco2_lock_run,RTL_FILES,LOG), the lock run of the patched bench
eco2_lock_run = timeout $(ECO2_LOCK_LIMIT_S) $(SIM) $(1) $(ECO2_BENCH_FILES) --top hsr_tb --seed 1 \
  +test=lock +period_ns=10.0 > $(2) 2> $(2).err

# The patched copy with a CTRL write that ignores the lock. The check
# passes only where the lock run passes on the patched copy and fails on
# this one with a lock mismatch.
eco2-bad-lock: $(ECO2_DIR)/design.json
	@rm -rf $(ECO2_BAD) && mkdir -p $(dir $(ECO2_BAD_REGS))
	@sed 's/if (write_ctrl & ~lock) begin/if (write_ctrl) begin/' $(ECO2_SRC)/rtl/hsr_regs.sv > $(ECO2_BAD_REGS)
	@! cmp -s $(ECO2_SRC)/rtl/hsr_regs.sv $(ECO2_BAD_REGS) || \
	  { echo "eco2-bad-lock: the locked CTRL write was not found in $(ECO2_SRC)/rtl/hsr_regs.sv"; exit 2; }
	@{ diff $(ECO2_SRC)/rtl/hsr_regs.sv $(ECO2_BAD_REGS) || true; } | sed -n 's/^\([<>]\) */  \1 /p'
	@test -n "$(filter $(ECO2_BAD_REGS),$(ECO2_BAD_FILES))" || \
	  { echo "eco2-bad-lock: hsr_regs.sv is not in the patched copy's file list"; exit 2; }
	@echo "simulation: +test=lock on the patched copy"
	@status=0; $(call eco2_lock_run,$(call json_list,$(ECO2_DIR)/design.json,["files"]),$(ECO2_BAD)/good.log) || status=$$?; \
	if [ "$$(tail -n 1 $(ECO2_BAD)/good.log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(ECO2_BAD)/good.log; then \
	  tail -n 20 $(ECO2_BAD)/good.log $(ECO2_BAD)/good.log.err; \
	  echo "FAIL eco2-bad-lock: the lock run does not pass on the patched copy (exit status $$status)"; exit 1; fi
	@echo "simulation: +test=lock on the copy without the lock"
	@status=0; $(call eco2_lock_run,$(ECO2_BAD_FILES),$(ECO2_BAD)/bad.log) || status=$$?; \
	last=$$(tail -n 1 $(ECO2_BAD)/bad.log); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL eco2-bad-lock: the lock run timed out after $(ECO2_LOCK_LIMIT_S) s, see $(ECO2_BAD)/bad.log"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ]; then \
	  echo "MISS eco2-bad-lock: the lock run passed with bit 0 written while locked"; exit 1; \
	elif [ "$$last" != "BENCH FAIL" ]; then \
	  tail -n 20 $(ECO2_BAD)/bad.log.err; \
	  echo "FAIL eco2-bad-lock: the lock run did not finish (exit status $$status), see $(ECO2_BAD)/bad.log"; exit 1; \
	elif ! grep -q "LOCK MISMATCH" $(ECO2_BAD)/bad.log; then \
	  echo "FAIL eco2-bad-lock: the bench failed without a lock mismatch, see $(ECO2_BAD)/bad.log"; exit 1; \
	fi
	@grep -m 3 "LOCK MISMATCH" $(ECO2_BAD)/bad.log | sed 's/^/  /'
	@echo "PASS eco2-bad-lock: the bench fails on a CTRL write that ignores the lock"

.PHONY: eco2-bad-lock
