# Idle-power bars and the checks of release 1.5

# Release 1.1's bars, which every release up to 1.4 keeps: full load at the typical corner under
# release 1.0's figure, and the top's eight clock gates (motion, broadcast and merge in the core,
# four bus pipeline groups, the lane checks) with one in each of the four slices. A later
# release sets its own on the command line.
POWER_GATES ?= 12
POWER_CEILING_MW ?= 159.55

# The judge on a saved measurement: the release's settings must pass it, another gate count and
# a full load above the ceiling must fail. The default run is release 1.4's.
POWER_JUDGE_RUN ?= $(BUILD)/metal_checks/top/idle_power
POWER_JUDGE_WORK ?= $(BUILD)/power_judge

.PHONY: idle-power-judge-test
idle-power-judge-test:
	POWER_JUDGE_RUN=$(POWER_JUDGE_RUN) POWER_JUDGE_WORK=$(POWER_JUDGE_WORK) POWER_GATES=$(POWER_GATES) \
	  POWER_CEILING_MW=$(POWER_CEILING_MW) tests/idle_power/judge_test.sh
