# Testbench in the four-state simulator (Poppy)

POPPY ?= poppy
POPPY_BUILD ?= $(abspath $(or $(BUILD),build))/tb/poppy
POPPY_SEED ?= 1
POPPY_TESTS ?= workload motion saturate stalls flush malformed training registers resets

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
BENCH_SOURCES = tb/hsr_tb_pkg.sv tb/sensor_rx_phy_model.sv tb/hsr_tb.sv \
                $(wildcard rtl/*.v rtl/slice/*.v rtl/motion/*.v rtl/lib/*.v)

.PHONY: bench-poppy
bench-poppy:
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' $(BENCH_SOURCES) $(KIT_MODELS) > $(POPPY_BUILD)/files.f
	@failed=0; \
	for test in $(POPPY_TESTS); do \
	  $(POPPY) sim -f $(POPPY_BUILD)/files.f -DFUNCTIONAL --top hsr_tb --seed $(POPPY_SEED) \
	    --cache $(POPPY_BUILD)/cache +test=$$test > $(POPPY_BUILD)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(POPPY_BUILD)/$$test.log && ! grep -q 'BENCH FAIL' $(POPPY_BUILD)/$$test.log; then \
	    echo "$$test PASS"; \
	  else \
	    echo "$$test FAIL ($(POPPY_BUILD)/$$test.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
