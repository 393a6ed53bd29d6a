# simulator command line of the lock read test in scripts/lock_read.mk

LOCK_READ_THREADS ?= $(CHECK_THREADS)

# $(call lock_read_sim,SEED,FILES,THREADS). The later --threads replaces the
# one in check_sim, and the build keeps to the same count, so that the test
# can run beside the lock mutant runs at one thread each.
lock_read_sim = $(call check_sim,lock_read_tb,$(1),,,$(2)) --threads $(3) --build-threads $(3)
