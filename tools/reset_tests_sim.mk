# simulator command line of the reset and shift-mode tests in
# scripts/reset_tests.mk

RESET_TESTS_THREADS ?= 1

# $(call reset_tests_sim,TOP,SEED,FILES,THREADS,MACROS). The later --threads
# replaces the one in check_sim. Assertions stay compiled in, since the
# shift-mode test reads their failures from the log.
reset_tests_sim = $(call check_sim,$(1),$(2),,,$(3)) --threads $(4) --build-threads $(4) $(addprefix -D ,$(5))

# A failed concurrent assertion is reported on stdout as
#   ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion failed
#          Time: PS  Scope: HIERARCHY
# $(call reset_tests_asserts,LOG) counts them, and
# $(call reset_tests_first_assert,LOG) names the first one and its time.
RESET_TESTS_ASSERT_TAG := [ProcAssertFail]
reset_tests_asserts = grep -c -F '$(RESET_TESTS_ASSERT_TAG)' $(1)
reset_tests_first_assert = grep -m 1 -A 1 -F '$(RESET_TESTS_ASSERT_TAG)' $(1) | \
  sed -n 's/^ *Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/\2 at \1 ps/p'

# $(call reset_tests_assert_list,LOG): the time in ps and the scope of every
# failed assertion, one a line
reset_tests_assert_list = grep -A 1 -F '$(RESET_TESTS_ASSERT_TAG)' $(1) | \
  sed -n 's/^ *Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/\1 \2/p'
