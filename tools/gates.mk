# Clock gate checks in Poppy: the slices' active lead and the bus pipeline against the ungated one

GATES_BUILD ?= $(abspath $(BUILD))/gates_checks
GATES_SEED ?= 1
GATES_THREADS ?= 4
ACTIVE_LEAD_TESTS ?= workload flush
# flush on the routed netlists runs for well over an hour, so the routed check takes workload alone
ACTIVE_LEAD_ROUTED_TESTS ?= workload
BUS_EXACT_TESTS ?= workload motion saturate stalls flush malformed training registers resets
GATES_TOP_NETLIST ?= $(BUILD)/hsr_top/final.v
GATES_SLICE_NETLIST ?= $(BUILD)/hsr_slice/final.v
GATES_RTL ?= $(hsr_top_RTL)
LANE_CHECKS_RUN ?= tests/unit/top_io/run.sh

GATES_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)
GATES_BENCH := tb/hsr_tb_pkg.sv tb/sensor_rx_phy_model.sv tb/hsr_tb.sv

# The netlists run in two states from a random start, as the power measurement's do.
GATES_NETLIST_OPTIONS = -nospecify --two-state=random:$(GATES_SEED) --two-state-fast \
  --two-state-module hsr_top --two-state-module hsr_slice

# One run of the locked bench beside a monitor: $(call gates_sim,FILES,MONITOR,CACHE,TEST,OPTIONS)
gates_sim = $(SIMULATOR) sim -f $(1) -DFUNCTIONAL --top hsr_tb --top $(2) --seed $(GATES_SEED) \
  --threads $(GATES_THREADS) --build-threads $(GATES_THREADS) --cache $(3) $(5) +test=$(4) +period_ns=7.8125

# Write a file list: $(call gates_files,FOLDER,SOURCES,MONITOR)
gates_files = mkdir -p $(1) && printf '%s\n' $(GATES_MODELS) $(2) $(GATES_BENCH) $(3) > $(1)/files.f

# Copy the RTL and apply a fault patch to the copy: $(call gates_patch,FOLDER,PATCH)
gates_patch = rm -rf $(1)/source && mkdir -p $(1)/source && cp -R rtl $(1)/source/rtl && \
  patch --batch --forward --quiet -p1 -d $(1)/source < $(2) \
  || { echo "gates: $(2) does not apply to the RTL"; exit 1; }

# Runs that must all end in the bench's pass and the monitor's: $(call gates_pass,FOLDER,MONITOR,WORD,OPTIONS)
# Each run is judged from its log, because the simulator exits 0 on a failing bench.
define gates_pass
	@failed=""; \
	for test in $(TESTS); do \
	  log=$(1)/$$test.log; \
	  start=$$(date +%s); status=0; \
	  $(call gates_sim,$(1)/files.f,$(2),$(1)/cache,$$test,$(4)) > $$log 2>&1 || status=$$?; \
	  grep -E '^$(3) slice|^$(3) (PASS|FAIL)|^BENCH (PASS|FAIL)' $$log | grep -v 'first step\|with no step' || true; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -q '^$(3) PASS$$' $$log; then \
	    echo "gates: $$test passed in $$(( $$(date +%s) - start )) s, log in $$log"; \
	  else \
	    echo "gates: $$test FAILED (exit $$status) in $$(( $$(date +%s) - start )) s, log in $$log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gates: $(3) FAILED in:$$failed"; exit 1; fi
endef

# Runs on a fault, each of which must finish: $(call gates_fault,FOLDER,MONITOR,WORD,PATTERN,VERDICT)
# A run is caught when the monitor's FAIL line matches PATTERN, and VERDICT judges the lists.
define gates_fault
	@caught=""; missed=""; \
	for test in $(TESTS); do \
	  log=$(1)/$$test.log; status=0; \
	  $(call gates_sim,$(1)/files.f,$(2),$(1)/cache,$$test,) > $$log 2>&1 || status=$$?; \
	  grep -E '^$(3) slice .*(minimum lead|no restart)|^$(3) (PASS|FAIL)|^BENCH (PASS|FAIL)' $$log || true; \
	  if grep -qE '^$(3) FAIL.*$(4)' $$log; then caught="$$caught $$test"; \
	  elif grep -qE '^$(3) (PASS|FAIL)' $$log; then missed="$$missed $$test"; \
	  else echo "gates: $$test did not finish (exit $$status), log in $$log"; exit 1; fi; \
	done; \
	echo "gates: $(notdir $(1)) caught in:$${caught:- none}, missed in:$${missed:- none}"; \
	$(5)
endef

.PHONY: gates-tools lane-checks lane-checks-test active-lead active-lead-routed active-lead-test bus-exact bus-exact-test

gates-tools:
	@command -v $(SIMULATOR) > /dev/null || { echo "gates: $(SIMULATOR) not found"; exit 1; }
	@command -v patch > /dev/null || { echo "gates: patch not found"; exit 1; }
	@test -n "$(GATES_RTL)" || { echo "gates: no RTL list for hsr_top"; exit 1; }

# Lane checkers behind their gate, then the gate without its clear term and with a short tail
LANE_CHECKS_FAULTS = lane_clear_gate lane_tail_short

lane-checks:
	BUILD_DIR=$(GATES_BUILD)/top_io $(LANE_CHECKS_RUN) tb_lane_checks

lane-checks-test:
	@for name in $(LANE_CHECKS_FAULTS); do \
	  BUILD_DIR=$(GATES_BUILD)/top_io tests/unit/top_io/run.sh --fault tests/unit/top_io/faults/$$name.patch tb_lane_checks \
	    || { echo "gates: $$name went through the lane checkers' unit bench"; exit 1; }; \
	done
	@echo "gates: every lane checker fault was caught"

# Active lead at every slice port on the RTL
active-lead: TESTS = $(ACTIVE_LEAD_TESTS)
active-lead: gates-tools
	@$(call gates_files,$(GATES_BUILD)/active_lead,$(GATES_RTL),tests/unit/top_gates/active_lead.sv)
	@echo "gates: active lead on the RTL, runs $(ACTIVE_LEAD_TESTS)"
	$(call gates_pass,$(GATES_BUILD)/active_lead,active_lead,ACTIVE LEAD)

# Active lead on the routed netlists of both levels, copied first so that a layout run can't
# change them. Two runs go side by side, each on its own cache, to stay within 8 cores.
GATES_ROUTED = $(GATES_BUILD)/active_lead_routed
GATES_ROUTED_JOBS ?= 2

active-lead-routed: gates-tools
	@for netlist in $(GATES_SLICE_NETLIST) $(GATES_TOP_NETLIST); do \
	  test -s $$netlist || { echo "gates: $$netlist is missing, route both levels first"; exit 1; }; \
	done
	@mkdir -p $(GATES_ROUTED)/inputs
	cp $(GATES_SLICE_NETLIST) $(GATES_ROUTED)/inputs/hsr_slice.v
	cp $(GATES_TOP_NETLIST) $(GATES_ROUTED)/inputs/hsr_top.v
	@md5sum $(GATES_ROUTED)/inputs/*.v
	@$(call gates_files,$(GATES_ROUTED),$(GATES_ROUTED)/inputs/hsr_slice.v $(GATES_ROUTED)/inputs/hsr_top.v,$\
	  tests/unit/top_gates/active_lead.sv)
	@echo "gates: active lead on the routed netlists, runs $(ACTIVE_LEAD_ROUTED_TESTS), $(GATES_ROUTED_JOBS) at a time"
	@start=$$(date +%s); \
	for test in $(ACTIVE_LEAD_ROUTED_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(GATES_ROUTED_JOBS) ]; do wait -n || true; done; \
	  rm -f $(GATES_ROUTED)/$$test.status; \
	  ( status=0; \
	    $(call gates_sim,$(GATES_ROUTED)/files.f,active_lead,$(GATES_ROUTED)/cache_$$test,$$test,$(GATES_NETLIST_OPTIONS)) \
	      > $(GATES_ROUTED)/$$test.log 2>&1 || status=$$?; \
	    echo $$status > $(GATES_ROUTED)/$$test.status ) & \
	done; \
	wait; failed=""; \
	for test in $(ACTIVE_LEAD_ROUTED_TESTS); do \
	  log=$(GATES_ROUTED)/$$test.log; status=$$(cat $(GATES_ROUTED)/$$test.status 2>/dev/null || echo none); \
	  grep -E '^ACTIVE LEAD slice .*(minimum lead|no restart)|^ACTIVE LEAD (PASS|FAIL)|^BENCH (PASS|FAIL)' $$log || true; \
	  if [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -q '^ACTIVE LEAD PASS$$' $$log; then \
	    echo "gates: routed $$test passed, log in $$log"; \
	  else \
	    echo "gates: routed $$test FAILED (exit $$status), log in $$log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	echo "gates: routed runs took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "gates: ACTIVE LEAD FAILED on the routed netlists in:$$failed"; exit 1; fi

# One register more in group 0's enable must break the design lead, two must break the minimum
ACTIVE_LEAD_FAULTS = late_enable:other.than.the.design.lead late_enable_twice:leads.under.2.cycles

active-lead-test: TESTS = $(ACTIVE_LEAD_TESTS)
active-lead-test: gates-tools
	@for fault in $(ACTIVE_LEAD_FAULTS); do \
	  name=$${fault%%:*}; \
	  $(call gates_patch,$(GATES_BUILD)/faults/$$name,tests/unit/top_gates/faults/$$name.patch); \
	done
	$(foreach fault,$(ACTIVE_LEAD_FAULTS),$(call active_lead_fault,$(firstword $(subst :, ,$(fault))),$(lastword $(subst :, ,$(fault)))))
	@echo "gates: every active lead fault was caught"

# $(call active_lead_fault,NAME,PATTERN)
define active_lead_fault
	@echo "gates: $(1) must fail the active lead check"
	@$(call gates_files,$(GATES_BUILD)/faults/$(1),$(addprefix $(GATES_BUILD)/faults/$(1)/source/,$(hsr_top_RTL)),tests/unit/top_gates/active_lead.sv)
	$(call gates_fault,$(GATES_BUILD)/faults/$(1),active_lead,ACTIVE LEAD,$(2),\
	  [ -z "$$missed" ] || { echo "gates: $(1) went through the active lead check"; exit 1; })

endef

# Bus pipeline against the ungated one over every run of the bench
bus-exact: TESTS = $(BUS_EXACT_TESTS)
bus-exact: gates-tools
	@$(call gates_files,$(GATES_BUILD)/bus_exact,$(GATES_RTL),tests/unit/top_gates/bus_exact.sv)
	@echo "gates: bus pipeline against the ungated one on the RTL, runs $(BUS_EXACT_TESTS)"
	$(call gates_pass,$(GATES_BUILD)/bus_exact,bus_exact,BUS EXACT)

# A hold too short for the results in flight, and groups on a common enable, must each be seen in at least one run
BUS_EXACT_FAULTS = hold_zero hold_short enable_all_group0

bus-exact-test: TESTS = $(BUS_EXACT_TESTS)
bus-exact-test: gates-tools
	@for name in $(BUS_EXACT_FAULTS); do \
	  $(call gates_patch,$(GATES_BUILD)/faults/$$name,tests/unit/top_gates/faults/$$name.patch); \
	done
	$(foreach name,$(BUS_EXACT_FAULTS),$(call bus_exact_fault,$(name)))
	@echo "gates: every bus pipeline fault was caught"

# $(call bus_exact_fault,NAME)
define bus_exact_fault
	@echo "gates: $(1) must fail the bus pipeline check"
	@$(call gates_files,$(GATES_BUILD)/faults/$(1),$(addprefix $(GATES_BUILD)/faults/$(1)/source/,$(hsr_top_RTL)),tests/unit/top_gates/bus_exact.sv)
	$(call gates_fault,$(GATES_BUILD)/faults/$(1),bus_exact,BUS EXACT,mismatches,\
	  [ -n "$$caught" ] || { echo "gates: $(1) went through the bus pipeline check"; exit 1; })

endef
