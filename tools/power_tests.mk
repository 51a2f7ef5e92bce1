# Release 1.5 power tests in Poppy: the slice dividers' unit bench and the slice lockstep.
# The targets are in mk/power_tests.mk.

POWER_TESTS_THREADS ?= 4

# One run: $(call power_tests_sim,FILE_LIST,TOPS,SEED,CACHE,PLUSARGS)
# FUNCTIONAL selects the behaviour of the kit's SRAM models. The simulator exits 0 on a bench
# that fails without $fatal, so the callers judge each run from its log as well.
power_tests_sim = $(SIMULATOR) sim -f $(1) -DFUNCTIONAL $(foreach top,$(2),--top $(top)) --seed $(3) \
  --threads $(POWER_TESTS_THREADS) --build-threads $(POWER_TESTS_THREADS) --cache $(4) $(5)
