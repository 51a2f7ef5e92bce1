# Four-state reset check in Poppy

XCHECK_BUILD ?= $(abspath $(BUILD))/xcheck
XCHECK_SEED ?= 1
XCHECK_ARGS ?=
XCHECK_RTL ?= $(hsr_top_RTL)
XCHECK_BENCH := tests/xcheck/hsr_xcheck_tb.sv
XCHECK_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)

# The bench holds its own PHY, so the stub stays out of the list.
# No -initreg or --x-initial is given, because every flop and memory must start at X.
XCHECK_RUN = $(SIMULATOR) sim -f $(XCHECK_BUILD)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top hsr_xcheck_tb \
             --seed $(XCHECK_SEED) --cache $(XCHECK_BUILD)/cache +table_port

.PHONY: xcheck xcheck-selftest

xcheck:
	@command -v $(SIMULATOR) > /dev/null || { echo "xcheck: $(SIMULATOR) not found"; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL list for hsr_top"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/files.f
	@echo "xcheck: hsr_top from reset, seed $(XCHECK_SEED), log in $(XCHECK_BUILD)/run.log"
	@start=$$(date +%s%N); status=0; \
	$(XCHECK_RUN) $(XCHECK_ARGS) 2>&1 | tee $(XCHECK_BUILD)/run.log || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_BUILD)/run.log)" = "XCHECK PASS" ]; then \
	  echo "xcheck: passed in $$elapsed ms"; \
	else \
	  echo "xcheck: FAILED (exit $$status) in $$elapsed ms"; exit 1; \
	fi

# Release the resets without asserting them, which must end in an unknown output
xcheck-selftest:
	@command -v $(SIMULATOR) > /dev/null || { echo "xcheck: $(SIMULATOR) not found"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/files.f
	@echo "xcheck: self-test with +break, log in $(XCHECK_BUILD)/break.log"
	@status=0; $(XCHECK_RUN) +break > $(XCHECK_BUILD)/break.log 2>&1 || status=$$?; \
	grep -m 1 "unknown output after" $(XCHECK_BUILD)/break.log || true; \
	if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL" $(XCHECK_BUILD)/break.log \
	   && grep -q "unknown output after" $(XCHECK_BUILD)/break.log; then \
	  echo "xcheck: self-test passed, the unreset design was caught"; \
	else \
	  echo "xcheck: self-test FAILED, the unreset design went through (exit $$status)"; exit 1; \
	fi


# Routed netlists of both levels
XCHECK_ROUTED = $(XCHECK_BUILD)/routed
XCHECK_TOP_NETLIST ?= $(TOP_BUILD)/final.v
XCHECK_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
XCHECK_THREADS ?= 4

XCHECK_NETLIST_RUN = $(SIMULATOR) sim -f $(1)/files.f -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
  --top hsr_xcheck_tb $(2) --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
  --cache $(XCHECK_ROUTED)/cache $(XCHECK_ARGS)

# One netlist run that must end in XCHECK PASS: $(call xcheck_netlist,FOLDER,SOURCES,OPTIONS,WHAT)
define xcheck_netlist
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) > $(1)/files.f
	@echo "xcheck: $(4), seed $(XCHECK_SEED), log in $(1)/run.log"
	@start=$$(date +%s%N); status=0; \
	$(call XCHECK_NETLIST_RUN,$(1),$(3)) 2>&1 | tee $(1)/run.log || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "XCHECK PASS" ]; then \
	  echo "xcheck: $(4) passed in $$elapsed ms"; \
	else \
	  echo "xcheck: $(4) FAILED (exit $$status) in $$elapsed ms"; exit 1; \
	fi
endef

.PHONY: xcheck-routed xcheck-routed-inputs xcheck-routed-slice xcheck-routed-top xcheck-routed-selftest

xcheck-routed: xcheck-routed-slice xcheck-routed-top

# Copy the routed netlists, so that a layout run can't change them under the check
xcheck-routed-inputs:
	@command -v $(SIMULATOR) > /dev/null || { echo "xcheck: $(SIMULATOR) not found"; exit 1; }
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL list for hsr_top"; exit 1; }
	@for netlist in $(XCHECK_SLICE_NETLIST) $(XCHECK_TOP_NETLIST); do \
	  test -s $$netlist || { echo "xcheck: $$netlist is missing, route both levels first"; exit 1; }; \
	done
	@mkdir -p $(XCHECK_ROUTED)/inputs
	cp $(XCHECK_SLICE_NETLIST) $(XCHECK_ROUTED)/inputs/hsr_slice.v
	cp $(XCHECK_TOP_NETLIST) $(XCHECK_ROUTED)/inputs/hsr_top.v
	@md5sum $(XCHECK_ROUTED)/inputs/*.v

# The slice runs alone inside the RTL top, so only the RTL of its own folder is left out
XCHECK_TOP_RTL ?= $(filter-out rtl/slice/%,$(XCHECK_RTL))

xcheck-routed-slice: xcheck-routed-inputs
	$(call xcheck_netlist,$(XCHECK_ROUTED)/slice,$(XCHECK_TOP_RTL) $(XCHECK_ROUTED)/inputs/hsr_slice.v,,routed hsr_slice in the RTL top)

# The top also checks the column-table request that the registers send to the core
xcheck-routed-top: xcheck-routed-inputs
	$(call xcheck_netlist,$(XCHECK_ROUTED)/top,$(XCHECK_ROUTED)/inputs/hsr_slice.v $(XCHECK_ROUTED)/inputs/hsr_top.v,$\
	-DXCHECK_NETLIST +table_port,routed hsr_top with four routed slices)

# A bad netlist run that must fail with a line matching PATTERN: $(call xcheck_bad,FOLDER,SOURCES,OPTIONS,WHAT,PATTERN)
define xcheck_bad
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) > $(1)/files.f
	@echo "xcheck: self-test, $(4), log in $(1)/run.log"
	@status=0; $(call XCHECK_NETLIST_RUN,$(1),$(3)) > $(1)/run.log 2>&1 || status=$$?; \
	grep -m 1 "unknown output after" $(1)/run.log || true; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "XCHECK FAIL" ] && grep -qE '$(5)' $(1)/run.log; then \
	  echo "xcheck: self-test passed, $(4) was caught"; \
	else \
	  echo "xcheck: self-test FAILED, $(4) went through (exit $$status)"; exit 1; \
	fi
endef

# Copy a netlist with the reset pin of one flop tied high: $(call tie_reset,FLOP,IN,OUT)
tie_reset = awk -v flop='$(1)' 'BEGIN { count = 0 } \
  /^ sg13g2_/ && (index($$2, "\\" flop "$$") == 1 || index($$2, flop "$$") == 1) { inside = 1 } \
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1\047b1)"); count++ } \
  inside && /\);/ { inside = 0 } { print } \
  END { if (count != 1) { print "xcheck: " count " reset pins of " flop " in $(2)" > "/dev/stderr"; exit 1 } }' $(2) > $(3)

XCHECK_BAD_SLICE_FLOP ?= result_valid[0]
XCHECK_BAD_TOP_FLOP ?= u_regs.s_axil_bvalid
XCHECK_BAD_TOP_OUTPUT ?= s_axil_bvalid
# Checked cycles before the unknown output shows, as a pattern
XCHECK_BAD_TOP_CYCLES ?= 0

# Tie off the reset pin of one flop in a copy of each routed netlist, which must end in an unknown output
xcheck-routed-selftest: xcheck-routed-inputs
	@mkdir -p $(XCHECK_ROUTED)/bad
	@echo "xcheck: tying off the reset pins of $(XCHECK_BAD_SLICE_FLOP) in the slice and $(XCHECK_BAD_TOP_FLOP) in the top"
	@$(call tie_reset,$(XCHECK_BAD_SLICE_FLOP),$(XCHECK_ROUTED)/inputs/hsr_slice.v,$(XCHECK_ROUTED)/bad/hsr_slice.v)
	@$(call tie_reset,$(XCHECK_BAD_TOP_FLOP),$(XCHECK_ROUTED)/inputs/hsr_top.v,$(XCHECK_ROUTED)/bad/hsr_top.v)
	$(call xcheck_bad,$(XCHECK_ROUTED)/bad/slice,$(XCHECK_TOP_RTL) $(XCHECK_ROUTED)/bad/hsr_slice.v,,$\
	the slice with $(XCHECK_BAD_SLICE_FLOP) unreset,unknown output after)
	$(call xcheck_bad,$(XCHECK_ROUTED)/bad/top,$(XCHECK_ROUTED)/inputs/hsr_slice.v $(XCHECK_ROUTED)/bad/hsr_top.v,$\
	-DXCHECK_NETLIST,the top with $(XCHECK_BAD_TOP_FLOP) unreset,unknown output after $(XCHECK_BAD_TOP_CYCLES) checked cycles:.* $(XCHECK_BAD_TOP_OUTPUT))
