# simulator command line of the lock mutant runs in scripts/lock_mutants.mk

# The mutant runs go side by side, so each keeps to one simulation thread
# and one build thread. The later --threads replaces the one in SIM.
LOCK_MUTANTS_SIM = $(SIM) --threads 1 --build-threads 1
