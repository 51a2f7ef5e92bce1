# Release 1.5 power tests: the unit bench of the slice dividers with their shared stage gates,
# and release 1.5's slices in lockstep with release 1.4's in the full-chip testbench. Each -test
# target plants a fault in a copy of release 1.5's RTL under build/power_tests/ and requires its
# check to fail on it, by its own check. The simulator commands are in tools/power_tests.mk.
#
# Make reads this file ahead of mk/slice_power.mk, so POWER_COPY is only used in recipes here.

POWER_TESTS_BUILD := $(BUILD)/power_tests
POWER_TESTS_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Copy release 1.5's RTL and apply a fault patch to the copy: $(call power_tests_patch,FOLDER,PATCH)
power_tests_patch = rm -rf $(1)/source && mkdir -p $(1)/source && cp -R $(POWER_COPY)/rtl $(1)/source/rtl && \
  { patch --batch --forward --quiet -p1 -d $(1)/source < $(2) \
    || { echo "power-tests: $(2) does not apply to $(POWER_COPY)"; exit 1; }; }

# ---------------------------------------------------------------------------
# Divider unit bench

DIVIDER_BUILD := $(POWER_TESTS_BUILD)/divider
DIVIDER_SEED ?= 1
DIVIDER_CYCLES ?= 200000
DIVIDER_FAULTS ?= stage_gate_late stage_gate_open clamp_lost

# The line that each fault's failure must show: stage 5's late gate must break the hold check at
# stage 5 and at no other stage
DIVIDER_FAULT_stage_gate_late = ^divider: hold errors at stages 5$$
# Lane B's load inverted in stage 4's enable, as slice mutant survivors 5, 31 and 104 invert one
# lane's load: the gate opens in every cycle without a lane B word and stays shut for a lane B
# word alone, which the chip never sends, so only this bench sees it
DIVIDER_FAULT_stage_gate_open = ^divider: hold errors at stages 4$$

# The clamp lost, as slice mutant survivor 19 loses it in divider B: a mean over 4095 never
# comes from 12-bit pixels, so only this bench's operands reach it
DIVIDER_FAULT_clamp_lost = ^divider: errors: result [1-9]

# Write the file list and run the bench on an RTL folder: $(call divider_run,FOLDER,RTL)
# Leaves the exit status in $$status, the bench's last verdict in $$last and the time in $$seconds.
divider_run = mkdir -p $(1) && \
  printf '%s\n' tests/divider/tb_dividers.sv $(2)/slice/hsr_slice_divider.v $(2)/lib/hsr_clock_gate.v \
    $(POWER_TESTS_CELLS) > $(1)/files.f; \
  start=$$(date +%s); status=0; \
  $(call power_tests_sim,$(1)/files.f,tb_dividers,$(DIVIDER_SEED),$(1)/cache,+seed=$(DIVIDER_SEED) +cycles=$(DIVIDER_CYCLES)) \
    > $(1)/run.log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  last=$$(grep -E '^DIVIDER (PASS|FAIL)' $(1)/run.log | tail -n 1 || true)

.PHONY: power-divider power-divider-test
power-divider: power-sources
	@echo "power-divider: tb_dividers on $(POWER_COPY), seed $(DIVIDER_SEED), $(DIVIDER_CYCLES) cycles"
	@$(call divider_run,$(DIVIDER_BUILD)/bench,$(POWER_COPY)/rtl); \
	grep -E '^(divider: (words|output|row|stage|hold errors|errors)|ERROR|DIVIDER)' $(DIVIDER_BUILD)/bench/run.log || true; \
	if [ $$status -eq 0 ] && [ "$$last" = "DIVIDER PASS" ]; then \
	  echo "power-divider: PASS in $$seconds s, log in $(DIVIDER_BUILD)/bench/run.log"; \
	else \
	  echo "power-divider: FAIL (exit $$status) in $$seconds s, log in $(DIVIDER_BUILD)/bench/run.log"; exit 1; \
	fi

power-divider-test: power-sources
	$(foreach name,$(DIVIDER_FAULTS),$(call divider_fault,$(name)))
	@echo "power-divider-test: every divider fault was caught"

# $(call divider_fault,NAME)
define divider_fault
	@echo "power-divider-test: $(1) must fail the divider bench"
	@$(call power_tests_patch,$(DIVIDER_BUILD)/faults/$(1),tests/divider/faults/$(1).patch)
	@$(call divider_run,$(DIVIDER_BUILD)/faults/$(1),$(DIVIDER_BUILD)/faults/$(1)/source/rtl); \
	log=$(DIVIDER_BUILD)/faults/$(1)/run.log; \
	grep -E '^(divider: (hold errors|errors)|DIVIDER)' $$log || true; \
	if [ -z "$$last" ]; then echo "power-divider-test: $(1): the bench did not finish (exit $$status), log in $$log"; exit 1; fi; \
	if [ $$status -ne 0 ] && [ "$${last%%:*}" = "DIVIDER FAIL" ] && grep -qE '$(DIVIDER_FAULT_$(1))' $$log; then \
	  echo "power-divider-test: $(1) was rejected (exit $$status) in $$seconds s: $$(grep -m 1 -E '$(DIVIDER_FAULT_$(1))' $$log)"; \
	else \
	  echo "power-divider-test: $(1) went through the bench or failed for another reason (exit $$status), log in $$log"; exit 1; \
	fi

endef

# ---------------------------------------------------------------------------
# Lockstep of release 1.5's slices against release 1.4's, on the full chip

LOCKSTEP_BUILD := $(POWER_TESTS_BUILD)/lockstep
LOCKSTEP_TESTS ?= workload malformed
LOCKSTEP_SEED ?= 1
LOCKSTEP_FAULTS ?= row_bit_gated

# What each fault's first mismatch must be. A gated row bit differs from release 1.4's in a cycle
# with neither lane valid (design review V5); a result gate on lane A's valid alone would leave
# lane B's value stale.
LOCKSTEP_FAULT_row_bit_gated = result_row [01], release 1.4 [01] \(result_valid 00\)
LOCKSTEP_FAULT_result_gate_lane_a = lane B value

LOCKSTEP_MODELS = $(POWER_TESTS_CELLS) \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)

# The testbench that release 1.5's copy names (build/eco_1_5/design.json), with the PHY model
# after the package, as tb/run_bench.sh builds it
LOCKSTEP_BENCH = $(POWER_COPY)/tb/hsr_tb_pkg.sv $(POWER_COPY)/tb/sensor_rx_phy_model.sv $(POWER_COPY)/tb/hsr_tb.sv

# Release 1.4's slice (its design description's files from build/eco_1_4), with every hsr_ name
# renamed to r14_hsr_ so that both releases' modules live in one simulation
LOCKSTEP_OLD_SLICE = $(patsubst rtl/%,$(METAL_COPY)/rtl/%,$(hsr_slice_RTL))

# $(call lockstep_files,FOLDER,RTL): the shadow slice in FOLDER/release_1_4 and the file list
lockstep_files = rm -rf $(1)/release_1_4 && mkdir -p $(1)/release_1_4 && \
  for file in $(LOCKSTEP_OLD_SLICE); do \
    sed -E 's/\bhsr_/r14_hsr_/g' $$file > $(1)/release_1_4/$$(basename $$file); \
  done && \
  if grep -nE '\bhsr_' $(1)/release_1_4/*.v; then echo "power-lockstep: names left unrenamed in the shadow slice"; exit 1; fi && \
  printf '%s\n' $(LOCKSTEP_MODELS) $(patsubst rtl/%,$(2)/%,$(hsr_top_RTL)) $(LOCKSTEP_BENCH) \
    $(addprefix $(1)/release_1_4/,$(notdir $(LOCKSTEP_OLD_SLICE))) tests/lockstep/lockstep.sv > $(1)/files.f

# One run of the bench beside the lockstep monitor: $(call lockstep_sim,FOLDER,TEST)
lockstep_sim = $(call power_tests_sim,$(1)/files.f,hsr_tb lockstep,$(LOCKSTEP_SEED),$(1)/cache,+test=$(2) +period_ns=7.8125) \
  > $(1)/$(2).log 2>&1

.PHONY: power-lockstep power-lockstep-test
power-lockstep: power-sources metal-sources eco-sources
	@$(call lockstep_files,$(LOCKSTEP_BUILD)/release_1_5,$(POWER_COPY)/rtl)
	@echo "power-lockstep: release 1.5's slices against release 1.4's, runs $(LOCKSTEP_TESTS)"
	@failed=""; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_BUILD)/release_1_5/$$test.log; start=$$(date +%s); status=0; \
	  $(call lockstep_sim,$(LOCKSTEP_BUILD)/release_1_5,$$test) || status=$$?; \
	  grep -E '^LOCKSTEP (slice|mismatch|PASS|FAIL)|^BENCH (PASS|FAIL)' $$log || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -q '^LOCKSTEP PASS$$' $$log; then \
	    echo "power-lockstep: $$test passed in $$(( $$(date +%s) - start )) s, log in $$log"; \
	  else \
	    echo "power-lockstep: $$test FAILED (exit $$status) in $$(( $$(date +%s) - start )) s, log in $$log"; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "power-lockstep: FAILED in:$$failed"; exit 1; fi; \
	echo "power-lockstep: PASS"

power-lockstep-test: power-sources metal-sources eco-sources
	$(foreach name,$(LOCKSTEP_FAULTS),$(call lockstep_fault,$(name)))
	@echo "power-lockstep-test: every lockstep fault was caught"

# Every run must end with the monitor's FAIL line naming the fault's first mismatch; a run that
# does not finish fails the target: $(call lockstep_fault,NAME)
define lockstep_fault
	@echo "power-lockstep-test: $(1) must fail the lockstep in every run"
	@$(call power_tests_patch,$(LOCKSTEP_BUILD)/faults/$(1),tests/lockstep/faults/$(1).patch)
	@$(call lockstep_files,$(LOCKSTEP_BUILD)/faults/$(1),$(LOCKSTEP_BUILD)/faults/$(1)/source/rtl)
	@caught=""; missed=""; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_BUILD)/faults/$(1)/$$test.log; status=0; \
	  $(call lockstep_sim,$(LOCKSTEP_BUILD)/faults/$(1),$$test) || status=$$?; \
	  grep -E '^LOCKSTEP (PASS|FAIL)|^BENCH (PASS|FAIL)' $$log || true; \
	  if grep -qE '^LOCKSTEP FAIL run [a-z_]+: [0-9]+ mismatches, first slice [0-3] at [0-9.]+ ns: $(LOCKSTEP_FAULT_$(1))' $$log; then \
	    caught="$$caught $$test"; \
	  elif grep -qE '^LOCKSTEP (PASS|FAIL)' $$log; then \
	    missed="$$missed $$test"; \
	  else \
	    echo "power-lockstep-test: $$test did not finish (exit $$status), log in $$log"; exit 1; \
	  fi; \
	done; \
	echo "power-lockstep-test: $(1) caught in:$${caught:- none}, missed in:$${missed:- none}"; \
	[ -z "$$missed" ] || { echo "power-lockstep-test: $(1) went through the lockstep"; exit 1; }

endef
