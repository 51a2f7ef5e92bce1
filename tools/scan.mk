# Scan shift simulation in Poppy

SCAN_WORK ?= $(abspath $(BUILD))/scansim
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_SLICE_NETLIST ?= $(BUILD)/hsr_slice/placed.v
SCAN_TOP_NETLIST ?= $(BUILD)/hsr_top/placed.v

SCAN_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)
SCAN_TRACE := python3 tests/scan/trace_chains.py
SCAN_BREAK := python3 tests/scan/break_chain.py

# Shift every chain of a level: $(call scan_shift,NETLISTS,CHAIN_FOLDER,DEFINES)
# The cells run without delays. Every bit kept its place behind the clock gate, the test clock muxes
# and the routed slice's clock tree this way, so Q needs no added delay.
scan_shift = $(SIMULATOR) sim $(SCAN_MODELS) $(1) tests/scan/scan_shift_tb.sv -DFUNCTIONAL $(3) -nospecify \
  +incdir+$(2) --top scan_shift_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --threads $(SCAN_THREADS) \
  --cache $(SCAN_WORK)/cache

SCAN_SLICE_SOURCES = $(SCAN_WORK)/netlists/hsr_slice.v
SCAN_TOP_SOURCES = rtl/phy/sensor_rx_phy.v $(SCAN_WORK)/netlists/hsr_slice.v $(SCAN_WORK)/netlists/hsr_top.v

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-netlists scan-sim-test

scan-sim: scan-sim-slice scan-sim-top

# Copy the placed netlists, so that a layout run can't change them under the simulation
scan-netlists:
	@command -v $(SIMULATOR) > /dev/null || { echo "scan: $(SIMULATOR) not found"; exit 1; }
	@for netlist in $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan: $$netlist is missing, run make layout first"; exit 1; }; \
	done
	@mkdir -p $(SCAN_WORK)/netlists
	cp $(SCAN_SLICE_NETLIST) $(SCAN_WORK)/netlists/hsr_slice.v
	cp $(SCAN_TOP_NETLIST) $(SCAN_WORK)/netlists/hsr_top.v

scan-sim-slice: scan-netlists
	$(SCAN_TRACE) --netlist $(SCAN_WORK)/netlists/hsr_slice.v --top hsr_slice --out $(SCAN_WORK)/hsr_slice
	@echo "scan: shifting hsr_slice, log in $(SCAN_WORK)/hsr_slice/run.log"
	@start=$$(date +%s%N); \
	$(call scan_shift,$(SCAN_SLICE_SOURCES),$(SCAN_WORK)/hsr_slice) 2>&1 | tee $(SCAN_WORK)/hsr_slice/run.log \
	  || { echo "scan: hsr_slice FAILED"; exit 1; }; \
	grep -q '^SCAN PASS' $(SCAN_WORK)/hsr_slice/run.log; \
	echo "scan: hsr_slice passed in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

# The top runs with the placed slice netlist in each slice, so every chain is simulated whole
scan-sim-top: scan-netlists
	$(SCAN_TRACE) --netlist $(SCAN_WORK)/netlists/hsr_top.v --top hsr_top \
	  --block hsr_slice=$(SCAN_WORK)/netlists/hsr_slice.v --out $(SCAN_WORK)/hsr_top
	@echo "scan: shifting hsr_top with four placed slices, log in $(SCAN_WORK)/hsr_top/run.log"
	@start=$$(date +%s%N); \
	$(call scan_shift,$(SCAN_TOP_SOURCES),$(SCAN_WORK)/hsr_top,-DSCAN_TOP) 2>&1 | tee $(SCAN_WORK)/hsr_top/run.log \
	  || { echo "scan: hsr_top FAILED"; exit 1; }; \
	grep -q '^SCAN PASS' $(SCAN_WORK)/hsr_top/run.log; \
	echo "scan: hsr_top passed in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

# Each bad copy must fail the bench that the good netlist's chains drive
# $(call scan_expect_fail,NAME,NETLISTS,CHAIN_FOLDER,DEFINES,MESSAGE)
define scan_expect_fail
	@echo "scan: $(1) must fail"
	@status=0; $(call scan_shift,$(2),$(3),$(4)) > $(SCAN_WORK)/bad/$(1).log 2>&1 || status=$$?; \
	grep -m 3 '^scan: ERROR' $(SCAN_WORK)/bad/$(1).log || true; \
	if [ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_WORK)/bad/$(1).log \
	   && grep -qE '$(5)' $(SCAN_WORK)/bad/$(1).log; then \
	  echo "scan: $(1) was rejected (exit $$status)"; \
	else \
	  echo "scan: $(1) went through (exit $$status), see $(SCAN_WORK)/bad/$(1).log"; exit 1; \
	fi
endef

scan-sim-test: scan-sim-slice scan-sim-top
	@mkdir -p $(SCAN_WORK)/bad
	$(SCAN_BREAK) --netlist $(SCAN_WORK)/netlists/hsr_slice.v --chains $(SCAN_WORK)/hsr_slice/chains.json \
	  --fault swap --chain 1 --position 300 --other 1500 --out $(SCAN_WORK)/bad/slice_swap.v
	$(call scan_expect_fail,slice_swap,$(SCAN_WORK)/bad/slice_swap.v,$(SCAN_WORK)/hsr_slice,,chain 1 position (300|1500) holds)
	$(SCAN_BREAK) --netlist $(SCAN_WORK)/netlists/hsr_slice.v --chains $(SCAN_WORK)/hsr_slice/chains.json \
	  --fault cut --chain 0 --position 1000 --out $(SCAN_WORK)/bad/slice_cut.v
	$(call scan_expect_fail,slice_cut,$(SCAN_WORK)/bad/slice_cut.v,$(SCAN_WORK)/hsr_slice,,chain 0 after [0-9]+ edges: scan_out x)
	$(SCAN_BREAK) --netlist $(SCAN_WORK)/netlists/hsr_top.v --chains $(SCAN_WORK)/hsr_top/chains.json \
	  --fault cut --chain 5 --position 2600 --out $(SCAN_WORK)/bad/top_cut.v
	$(call scan_expect_fail,top_cut,rtl/phy/sensor_rx_phy.v $(SCAN_WORK)/netlists/hsr_slice.v $(SCAN_WORK)/bad/top_cut.v,$(SCAN_WORK)/hsr_top,-DSCAN_TOP,chain 5 after [0-9]+ edges: scan_out x)
	@echo "scan: the tracer must refuse the cut slice"
	@if $(SCAN_TRACE) --netlist $(SCAN_WORK)/bad/slice_cut.v --top hsr_slice --out $(SCAN_WORK)/bad/trace; then \
	  echo "scan: the tracer passed the cut slice"; exit 1; \
	fi
	@echo "scan: every bad copy was rejected"
