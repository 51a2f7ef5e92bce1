# Four-state reset check in Poppy

XCHECK_BUILD ?= $(abspath $(BUILD))/xcheck
XCHECK_SEED ?= 1
XCHECK_ARGS ?=
XCHECK_BENCH := tests/xcheck/hsr_xcheck_tb.sv
XCHECK_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)

# The bench holds its own PHY, so the stub stays out of the list.
# No -initreg or --x-initial is given, because every flop and memory must start at X.
XCHECK_RUN = $(SIMULATOR) sim -f $(XCHECK_BUILD)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top hsr_xcheck_tb \
             --seed $(XCHECK_SEED) --cache $(XCHECK_BUILD)/cache

.PHONY: xcheck xcheck-selftest

xcheck:
	@command -v $(SIMULATOR) > /dev/null || { echo "xcheck: $(SIMULATOR) not found"; exit 1; }
	@test -n "$(hsr_top_RTL)" || { echo "xcheck: no RTL list for hsr_top"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(hsr_top_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/files.f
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
	@printf '%s\n' $(hsr_top_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_BUILD)/files.f
	@echo "xcheck: self-test with +break, log in $(XCHECK_BUILD)/break.log"
	@status=0; $(XCHECK_RUN) +break > $(XCHECK_BUILD)/break.log 2>&1 || status=$$?; \
	grep -m 1 "unknown output after" $(XCHECK_BUILD)/break.log || true; \
	if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL" $(XCHECK_BUILD)/break.log \
	   && grep -q "unknown output after" $(XCHECK_BUILD)/break.log; then \
	  echo "xcheck: self-test passed, the unreset design was caught"; \
	else \
	  echo "xcheck: self-test FAILED, the unreset design went through (exit $$status)"; exit 1; \
	fi
