# Register accesses and link beats met by a core reset, and the units'
# assertions in shift mode, on the patched copies of the 83.3 MHz design
# (build/eco1) and of the 100 MHz grade (build/lp). Included by the Makefile
# after scripts/eco1.mk and scripts/lp.mk.

include tools/reset_tests_sim.mk

RESET_TESTS_DIR := $(BUILD)/reset-tests
RESET_TESTS_LIMIT_S := 60
RESET_TESTS_SEED ?= 1
RESET_TESTS_SHIFT_SEEDS := 1 2 3 4
RESET_TESTS_COPIES := eco1 lp

reset_tests_json_eco1 := $(ECO1_DIR)/design.json
reset_tests_json_lp := $(LP_DIR)/design.json
reset_tests_src_eco1 := $(ECO1_SRC)
reset_tests_src_lp := $(LP_SRC)
reset_tests_period_eco1 := 12.0
reset_tests_period_lp := 10.0

reset_tests_bench_reset-access := tests/reset_access_tb.sv
reset_tests_bench_reset-link := tests/reset_link_tb.sv
reset_tests_bench_shift-assert := tests/shift_assert_tb.sv
reset_tests_top_reset-access := reset_access_tb
reset_tests_top_reset-link := reset_link_tb
reset_tests_top_shift-assert := shift_assert_tb
reset_tests_tag_reset-access := RESET ACCESS
reset_tests_tag_reset-link := RESET LINK
reset_tests_tag_shift-assert := SHIFT ASSERT

# RTL, model and bench package of a copy; the locked bench itself is left out
reset_tests_files = $(call json_list,$(reset_tests_json_$(1)),["files"]) \
  $(filter-out %/tb/hsr_tb.sv,$(call json_list,$(reset_tests_json_$(1)),["bench"]["files"]))

# $(call RESET_TEST_RUN,TEST,COPY,SOURCE_DIR,SEED,LOG) runs a test on a copy
# of the copy's source and prints nothing. It exits 0 on TEST PASS with no
# failed assertion, 1 on TEST FAIL or a failed assertion, and 2 where the run
# reached no verdict (a missing file, a time-out, a crash, no summary or a
# fault of the bench itself).
RESET_TEST_RUN = ( \
  mkdir -p $(dir $(5)); rm -f $(5); : > $(5).err; \
  files="$(subst $(reset_tests_src_$(2))/,$(3)/,$(call reset_tests_files,$(2)))"; \
  test -n "$$files" || { echo "no file list in $(reset_tests_json_$(2))" > $(5); exit 2; }; \
  for file in $$files $(reset_tests_bench_$(1)); do \
    test -f $$file || { echo "$$file is missing" > $(5); exit 2; }; \
  done; \
  status=0; \
  timeout $(RESET_TESTS_LIMIT_S) $(call reset_tests_sim,$(reset_tests_top_$(1)),$(4),$$files $(reset_tests_bench_$(1)),$(RESET_TESTS_THREADS)) \
    +period_ns=$(reset_tests_period_$(2)) +seed=$(4) > $(5) 2> $(5).err || status=$$?; \
  verdicts=$$(grep -c -E "^TEST (PASS|FAIL)$$" $(5) || true); \
  asserts=$$($(call reset_tests_asserts,$(5)) || true); \
  grep -q "^$(reset_tests_tag_$(1)): " $(5) && [ $$verdicts -eq 1 ] && ! grep -q "$(reset_tests_tag_$(1)) bench" $(5) || exit 2; \
  if [ $$status -eq 0 ] && grep -q "^TEST PASS$$" $(5) && [ $$asserts -eq 0 ]; then exit 0; fi; \
  if [ $$status -le 1 ] && { grep -q "^TEST FAIL$$" $(5) || [ $$asserts -gt 0 ]; }; then exit 1; fi; \
  exit 2 )

# $(call reset_test_reason,TEST,LOG): the summary's error counts, the first
# error and the first failed assertion
reset_test_reason = \
  echo "$$(grep -m 1 '^$(reset_tests_tag_$(1)): ' $(2) | sed 's/.*errors: /errors: /')$$( \
    first=$$(grep -m 1 '^ERROR [A-Z_]* at' $(2) | cut -c 7-); test -z "$$first" || echo "; first: $$first")$$( \
    count=$$($(call reset_tests_asserts,$(2)) || true); \
    test "$$count" = 0 || echo "; $$count failed assertions, first $$($(call reset_tests_first_assert,$(2)))")"

# $(call reset_test_verdict,NAME,TEST,LOG) after status is set by RESET_TEST_RUN
reset_test_verdict = \
  case $$status in \
    0) echo "PASS $(1): $$(grep -m 1 '^$(reset_tests_tag_$(2)): ' $(3) | sed 's/^$(reset_tests_tag_$(2)): //')";; \
    1) echo "FAIL $(1): $$($(call reset_test_reason,$(2),$(3)))"; failed=1;; \
    *) tail -n 5 $(3) $(3).err; echo "FAIL $(1): the test reached no verdict, see $(3)"; failed=1;; \
  esac

# one run of reset-access and of reset-link on each copy, four seeds of
# shift-assert
reset_tests_seeds_reset-access := $(RESET_TESTS_SEED)
reset_tests_seeds_reset-link := $(RESET_TESTS_SEED)
reset_tests_seeds_shift-assert := $(RESET_TESTS_SHIFT_SEEDS)

# $(call reset_test_rule,TEST,COPY)
define reset_test_rule
$(1)-$(2): $$(reset_tests_json_$(2))
	@echo "$(1): $$(reset_tests_src_$(2)), clk $$(reset_tests_period_$(2)) ns"
	@failed=0; \
	for seed in $$(reset_tests_seeds_$(1)); do \
	  status=0; \
	  $$(call RESET_TEST_RUN,$(1),$(2),$$(reset_tests_src_$(2)),$$$$seed,$$(RESET_TESTS_DIR)/$(1)/$(2)-$$$$seed.log) || status=$$$$?; \
	  $$(call reset_test_verdict,$(1) $(2) seed $$$$seed,$(1),$$(RESET_TESTS_DIR)/$(1)/$(2)-$$$$seed.log); \
	done; \
	test $$$$failed -eq 0

.PHONY: $(1)-$(2)
endef

$(foreach test,reset-access reset-link shift-assert,$(foreach copy,$(RESET_TESTS_COPIES), \
  $(eval $(call reset_test_rule,$(test),$(copy)))))

reset-access reset-link shift-assert:
	@failed=0; \
	for copy in $(RESET_TESTS_COPIES); do \
	  $(MAKE) --no-print-directory $@-$$copy || failed=1; \
	done; \
	test $$failed -eq 0

reset-tests:
	@failed=0; \
	for test in reset-access reset-link shift-assert; do \
	  $(MAKE) --no-print-directory $$test || failed=1; \
	done; \
	test $$failed -eq 0

# Bad inputs: each patch on a copy of each source, where the test must
# fail. A patch named NAME.COPY.patch serves that copy alone. The patches
# reset_access, reset_link and shift_assert put back the defects that the
# tests were written for. The others break one check each, which must then
# report the error named in reset_bad_expect_NAME.
RESET_TESTS_BAD := $(RESET_TESTS_DIR)/bad
RESET_TESTS_DEFECTS := reset-access:reset_access reset-access:ack_repeated reset-access:retry_stuck \
  reset-link:reset_link reset-link:loader_late reset-link:first_tile_tagged \
  shift-assert:shift_assert shift-assert:drain_busy_stuck shift-assert:first_tile_tagged
reset_bad_expect_reset_link := ERROR RESET_TRANSFER
reset_bad_expect_ack_repeated := ERROR ACK_COUNT
reset_bad_expect_retry_stuck := ERROR ACK_COUNT
reset_bad_expect_loader_late := ERROR HEADER_TAKEN
reset_bad_expect_first_tile_tagged := ERROR TILE
reset_bad_expect_drain_busy_stuck := u_drain.drain_load_free

# A failed assertion after the end of shift mode shows that the reset after
# it arms the assertions again.
reset_bad_after_shift_drain_busy_stuck := yes
reset_shift_end_ps = $$(grep -m 1 '^SHIFT ASSERT: ' $(1) | sed -n 's/.* to \([0-9]*\)\.[0-9]* ns.*/\1/p')000

# $(call reset_bad_rule,TEST,PATCH,COPY)
define reset_bad_rule
reset-bad-$(1)-$(2)-$(3): $$(reset_tests_json_$(3))
	@work=$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3); \
	patch_file=$$(firstword $$(wildcard tests/reset_defects/$(2).$(3).patch) tests/reset_defects/$(2).patch); \
	name="reset-tests-bad $(1) $(2) $(3)"; \
	test -f $$$$patch_file || { echo "FAIL $$$$name: $$$$patch_file is missing"; exit 1; }; \
	rm -rf $$$$work && mkdir -p $$$$work && cp -r $$(reset_tests_src_$(3)) $$$$work/src; \
	patch -p1 -s --fuzz 0 --no-backup-if-mismatch -d $$$$work/src < $$$$patch_file > $$$$work/patch.log 2>&1 || \
	  { echo "FAIL $$$$name: $$$$patch_file does not apply, see $$$$work/patch.log"; exit 1; }; \
	! diff -r -q $$(reset_tests_src_$(3)) $$$$work/src > /dev/null || \
	  { echo "FAIL $$$$name: $$$$patch_file changed nothing"; exit 1; }; \
	status=0; \
	$$(call RESET_TEST_RUN,$(1),$(3),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/src,$$(RESET_TESTS_SEED),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/sim.log) || status=$$$$?; \
	log=$$$$work/sim.log; \
	case $$$$status in \
	  0) echo "MISS $$$$name: the test passed on $$$$patch_file"; exit 1;; \
	  1) reason=$$$$($$(call reset_test_reason,$(1),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/sim.log)); \
	     if [ -n "$$(reset_bad_expect_$(2))" ] && ! grep -q -F "$$(reset_bad_expect_$(2))" $$$$log; then \
	       echo "MISS $$$$name: the test failed, but without $$(reset_bad_expect_$(2)): $$$$reason"; exit 1; fi; \
	     if [ -n "$$(reset_bad_after_shift_$(2))" ]; then \
	       shift_end=$$(call reset_shift_end_ps,$$$$log); \
	       late=$$$$($$(call reset_tests_assert_times,$$$$log) | awk -v end=$$$$shift_end '$$$$1 > end' | wc -l); \
	       test $$$$late -gt 0 || { echo "MISS $$$$name: no assertion failed after shift mode ended at $$$$shift_end ps"; exit 1; }; \
	       reason="$$$$reason; $$$$late after shift mode"; fi; \
	     echo "PASS $$$$name: the test fails: $$$$reason";; \
	  *) tail -n 5 $$$$log $$$$log.err; echo "FAIL $$$$name: the test reached no verdict, see $$$$log"; exit 1;; \
	esac

.PHONY: reset-bad-$(1)-$(2)-$(3)
endef

$(foreach entry,$(RESET_TESTS_DEFECTS),$(foreach copy,$(RESET_TESTS_COPIES), \
  $(eval $(call reset_bad_rule,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))),$(copy)))))

reset-tests-bad:
	@failed=0; \
	for entry in $(RESET_TESTS_DEFECTS); do \
	  for copy in $(RESET_TESTS_COPIES); do \
	    $(MAKE) --no-print-directory reset-bad-$${entry%%:*}-$${entry#*:}-$$copy || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

.PHONY: reset-access reset-link shift-assert reset-tests reset-tests-bad
