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

# The grade's copy has assertions and signals that the 1.1 copy lacks, and
# the shift-mode bench reaches them only under this macro.
reset_tests_macros_lp := LP_SOURCE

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

# $(call RESET_TEST_RUN,TEST,COPY,SOURCE_DIR,SEED,LOG,PLUSARGS) runs a test
# on a copy of the copy's source and prints nothing. It exits 0 on TEST PASS
# with no failed assertion, 1 on TEST FAIL or a failed assertion, and 2 where
# the run reached no verdict (a missing file, a time-out, a crash, no summary or a
# fault of the bench itself).
RESET_TEST_RUN = ( \
  mkdir -p $(dir $(5)); rm -f $(5); : > $(5).err; \
  files="$(subst $(reset_tests_src_$(2))/,$(3)/,$(call reset_tests_files,$(2)))"; \
  test -n "$$files" || { echo "no file list in $(reset_tests_json_$(2))" > $(5); exit 2; }; \
  for file in $$files $(reset_tests_bench_$(1)); do \
    test -f $$file || { echo "$$file is missing" > $(5); exit 2; }; \
  done; \
  status=0; \
  timeout $(RESET_TESTS_LIMIT_S) $(call reset_tests_sim,$(reset_tests_top_$(1)),$(4),$$files $(reset_tests_bench_$(1)),$(RESET_TESTS_THREADS),$(reset_tests_macros_$(2))) \
    +period_ns=$(reset_tests_period_$(2)) +seed=$(4) $(6) > $(5) 2> $(5).err || status=$$?; \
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
# tests were written for, and each shift_armed_UNIT puts back the part of
# shift_assert in one unit. The others break one check each, which must then
# report the error named in reset_bad_expect_NAME. broken_after_shift is no
# patch but a bench option, which breaks every assertion again after the
# reset that ends shift mode.
RESET_TESTS_BAD := $(RESET_TESTS_DIR)/bad
RESET_TESTS_SHIFT_UNITS := drain part_setup merger loader sequencer store watchdog
RESET_TESTS_DEFECTS := reset-access:reset_access reset-access:ack_repeated reset-access:retry_stuck \
  reset-link:reset_link reset-link:loader_late reset-link:first_tile_tagged \
  shift-assert:shift_assert $(addprefix shift-assert:shift_armed_,$(RESET_TESTS_SHIFT_UNITS)) \
  shift-assert:drain_busy_stuck shift-assert:broken_after_shift shift-assert:first_tile_tagged
reset_bad_expect_reset_link := ERROR RESET_TRANSFER
reset_bad_expect_ack_repeated := ERROR ACK_COUNT
reset_bad_expect_retry_stuck := ERROR ACK_COUNT
reset_bad_expect_loader_late := ERROR HEADER_TAKEN
reset_bad_expect_first_tile_tagged := ERROR TILE
reset_bad_plusargs_broken_after_shift := +break_after_shift

# the units' assertions by scope, on both copies unless a _COPY list is given
reset_asserts_drain := u_drain.drain_load_free u_drain.drain_pull_beat
reset_asserts_part_setup := u_setup.broadcast_one_event u_setup.broadcast_framed u_setup.broadcast_start_closed \
  u_setup.broadcast_spacing
reset_asserts_part_setup_lp := $(reset_asserts_part_setup) u_setup.pin_data_held
reset_asserts_merger := u_merger.a_drain_latency u_merger.a_end_drain_free u_merger.a_fifo_room
reset_asserts_loader := u_loader.a_header_bank_free u_loader.a_close_free
reset_asserts_loader_lp := u_loader.a_link_capture u_loader.a_skid_room $(reset_asserts_loader)
reset_asserts_sequencer := u_sequencer.a_start_stage u_sequencer.a_slot_spacing u_sequencer.a_stage_free
reset_asserts_store := u_store.a_bank_apart u_store.a_spare_zero
reset_asserts_watchdog := u_watchdog.a_tile_cap
reset_asserts = $(or $(reset_asserts_$(1)_$(2)),$(reset_asserts_$(1)))

# Each assertion in reset_bad_shift_NAME must fail in its break in shift
# mode, and each in reset_bad_late_NAME after shift mode, which shows that
# the reset after it arms them again. A list ending in _COPY serves that
# copy alone.
$(foreach copy,$(RESET_TESTS_COPIES), \
  $(eval reset_bad_shift_shift_assert_$(copy) := $(foreach unit,$(RESET_TESTS_SHIFT_UNITS),$(call reset_asserts,$(unit),$(copy)))) \
  $(eval reset_bad_late_broken_after_shift_$(copy) := $(reset_bad_shift_shift_assert_$(copy))) \
  $(foreach unit,$(RESET_TESTS_SHIFT_UNITS), \
    $(eval reset_bad_shift_shift_armed_$(unit)_$(copy) := $(call reset_asserts,$(unit),$(copy)))))
reset_bad_late_drain_busy_stuck := u_drain.drain_load_free
reset_bad_fires = $(or $(reset_bad_$(3)_$(1)_$(2)),$(reset_bad_$(3)_$(1)))

# $(call reset_shift_window,LOG): the start and end of shift mode in ps
reset_shift_window = grep -m 1 '^SHIFT ASSERT: ' $(1) | \
  sed -n 's/.* from \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' | awk '{ printf "%d %d\n", $$1 * 1000, $$2 * 1000 }'

# $(call reset_bad_unfired,LOG,FROM_PS,TO_PS,SCOPES,BREAKS) names each of the
# SCOPES without a failed assertion from FROM_PS on, and up to TO_PS if it is
# given. Where the bench broke that assertion in the span, the failure must
# fall in one of its breaks, and with BREAKS set to 1 it must have one.
reset_bad_unfired = { grep '^$(reset_tests_tag_shift-assert) break ' $(1); $(call reset_tests_assert_list,$(1)); } | \
  awk -v from="$(2)" -v to="$(3)" -v scopes="$(4)" -v need_break="$(5)" ' \
    function inside(time) { return time >= from + 0 && (to == "" || time <= to + 0) } \
    BEGIN { count = split(scopes, scope, " ") } \
    $$3 == "break" { if (inside($$6 * 1000) && inside($$8 * 1000)) { breaks[$$4] = breaks[$$4] " " $$6 * 1000 ":" $$8 * 1000 } next } \
    inside($$1 + 0) { failures++; failure_time[failures] = $$1 + 0; failure_scope[failures] = $$2 } \
    END { \
      for (i = 1; i <= count; i++) { \
        windows = split(breaks[scope[i]], window, " "); seen = 0; \
        for (j = 1; j <= failures; j++) { \
          if (substr(failure_scope[j], length(failure_scope[j]) - length(scope[i])) != "." scope[i]) continue; \
          if (windows == 0 && need_break != 1) seen = 1; \
          for (k = 1; k <= windows; k++) { split(window[k], edge, ":"); \
            if (failure_time[j] >= edge[1] && failure_time[j] <= edge[2]) seen = 1 } } \
        if (!seen) print scope[i] } }'

# $(call reset_bad_rule,TEST,NAME,COPY)
define reset_bad_rule
reset-bad-$(1)-$(2)-$(3): $$(reset_tests_json_$(3))
	@work=$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3); \
	name="reset-tests-bad $(1) $(2) $(3)"; \
	rm -rf $$$$work && mkdir -p $$$$work; \
	if [ -n "$(reset_bad_plusargs_$(2))" ]; then \
	  bad_input="$(reset_bad_plusargs_$(2))"; \
	else \
	  patch_file=$$(firstword $$(wildcard tests/reset_defects/$(2).$(3).patch) tests/reset_defects/$(2).patch); \
	  bad_input=$$$$patch_file; \
	  test -f $$$$patch_file || { echo "FAIL $$$$name: $$$$patch_file is missing"; exit 1; }; \
	  cp -r $$(reset_tests_src_$(3)) $$$$work/src; \
	  patch -p1 -s --fuzz 0 --no-backup-if-mismatch -d $$$$work/src < $$$$patch_file > $$$$work/patch.log 2>&1 || \
	    { echo "FAIL $$$$name: $$$$patch_file does not apply, see $$$$work/patch.log"; exit 1; }; \
	  ! diff -r -q $$(reset_tests_src_$(3)) $$$$work/src > /dev/null || \
	    { echo "FAIL $$$$name: $$$$patch_file changed nothing"; exit 1; }; \
	fi; \
	status=0; \
	$$(call RESET_TEST_RUN,$(1),$(3),$(if $(reset_bad_plusargs_$(2)),$$(reset_tests_src_$(3)),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/src),$$(RESET_TESTS_SEED),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/sim.log,$(reset_bad_plusargs_$(2))) || status=$$$$?; \
	log=$$$$work/sim.log; \
	case $$$$status in \
	  0) echo "MISS $$$$name: the test passed on $$$$bad_input"; exit 1;; \
	  1) reason=$$$$($$(call reset_test_reason,$(1),$$(RESET_TESTS_BAD)/$(1)-$(2)-$(3)/sim.log)); \
	     if [ -n "$$(reset_bad_expect_$(2))" ] && ! grep -q -F "$$(reset_bad_expect_$(2))" $$$$log; then \
	       echo "MISS $$$$name: the test failed, but without $$(reset_bad_expect_$(2)): $$$$reason"; exit 1; fi; \
	     shift_fires="$(call reset_bad_fires,$(2),$(3),shift)"; \
	     late_fires="$(call reset_bad_fires,$(2),$(3),late)"; \
	     if [ -n "$$$$shift_fires$$$$late_fires" ]; then \
	       window=$$$$($$(call reset_shift_window,$$$$log)); \
	       shift_start=$$$$(echo $$$$window | cut -d ' ' -f 1); \
	       shift_end=$$$$(echo $$$$window | cut -d ' ' -f 2); \
	       test -n "$$$$shift_start" && test -n "$$$$shift_end" || \
	         { echo "FAIL $$$$name: no shift mode times in $$$$log"; exit 1; }; \
	     fi; \
	     if [ -n "$$$$shift_fires" ]; then \
	       unfired=$$$$($$(call reset_bad_unfired,$$$$log,$$$$shift_start,$$$$shift_end,$$$$shift_fires,1) | xargs); \
	       test -z "$$$$unfired" || { echo "MISS $$$$name: no failure in its break in shift mode of $$$$unfired: $$$$reason"; exit 1; }; \
	       reason="$$$$reason; failed in their breaks in shift mode: $$$$(echo $$$$shift_fires | wc -w) of $$$$(echo $$$$shift_fires | wc -w) assertions"; \
	     fi; \
	     if [ -n "$$$$late_fires" ]; then \
	       unfired=$$$$($$(call reset_bad_unfired,$$$$log,$$$$shift_end,,$$$$late_fires,0) | xargs); \
	       test -z "$$$$unfired" || { echo "MISS $$$$name: no failure after shift mode of $$$$unfired: $$$$reason"; exit 1; }; \
	       reason="$$$$reason; failed after shift mode: $$$$(echo $$$$late_fires | wc -w) of $$$$(echo $$$$late_fires | wc -w) assertions"; \
	     fi; \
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
