# Write data unknown until the first write, on a routed top in Poppy

XCHECK_WDATA_BUILD ?= $(abspath $(BUILD))/xcheck_wdata
XCHECK_WDATA_TOP_NETLIST ?= $(BUILD)/hsr_top_metal/final.v
XCHECK_WDATA_SLICE_NETLIST ?= $(BUILD)/hsr_slice_spares/final.v
XCHECK_WDATA_OLD_TOP_NETLIST ?= $(BUILD)/hsr_top_spares/final.v
XCHECK_WDATA_THREADS ?= 4
XCHECK_WDATA_BENCH := tests/xcheck/hsr_wdata_x_tb.sv

# The PHY stand-in comes from the reset check's bench, which is compiled but never elaborated
XCHECK_WDATA_RUN = $(SIMULATOR) sim -f $(1)/files.f -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
  --top hsr_wdata_x_tb --seed $(XCHECK_SEED) --threads $(XCHECK_WDATA_THREADS) \
  --build-threads $(XCHECK_WDATA_THREADS) --cache $(XCHECK_WDATA_BUILD)/cache

# Copy a netlist so that a layout run can't change it under the check: $(call xcheck_wdata_copy,NETLIST,COPY)
define xcheck_wdata_copy
	@test -s $(1) || { echo "xcheck-wdata: $(1) is missing"; exit 1; }
	@mkdir -p $(dir $(2))
	cp $(1) $(2)
	@md5sum $(2)
endef

# Each of the 32 write-data nets must be the Q of exactly one flop: $(call xcheck_wdata_flops,TOP)
xcheck_wdata_flops = awk ' \
  /^ sg13g2_/ { block = ""; inside = 1 } \
  inside { block = block $$0 } \
  inside && /\);[[:space:]]*$$/ { inside = 0; \
    if (match(block, /\.Q\(\\u_regs\.w_data\[[0-9]+\]/)) { \
      bit = substr(block, RSTART + 18, RLENGTH - 19); drivers[bit]++; \
      reset = "none"; if (match(block, /\.RESET_B\([^)]*\)/)) reset = substr(block, RSTART + 9, RLENGTH - 10); \
      resets[reset]++ } } \
  END { bad = 0; \
    for (bit = 0; bit < 32; bit++) if (drivers[bit] != 1) { \
      print "xcheck-wdata: u_regs.w_data[" bit "] is the Q of " drivers[bit] + 0 " flops in $(1)"; bad = 1 } \
    list = ""; for (reset in resets) list = list " " reset " (" resets[reset] ")"; \
    print "xcheck-wdata: w_data flops in $(notdir $(1)), RESET_B on" list; exit bad }' $(1)

# Check the flops and list the sources of one run: $(call xcheck_wdata_start,FOLDER,TOP,WHAT)
define xcheck_wdata_start
	@$(call xcheck_wdata_flops,$(2))
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_MODELS) $(XCHECK_WDATA_BUILD)/inputs/hsr_slice.v $(2) $(XCHECK_BENCH) \
	  $(XCHECK_WDATA_BENCH) > $(1)/files.f
	@echo "xcheck-wdata: $(3), log in $(1)/run.log"
endef

.PHONY: xcheck-wdata xcheck-wdata-test xcheck-wdata-inputs

xcheck-wdata-inputs:
	@command -v $(SIMULATOR) > /dev/null || { echo "xcheck-wdata: $(SIMULATOR) not found"; exit 1; }
	$(call xcheck_wdata_copy,$(XCHECK_WDATA_SLICE_NETLIST),$(XCHECK_WDATA_BUILD)/inputs/hsr_slice.v)

xcheck-wdata: xcheck-wdata-inputs
	$(call xcheck_wdata_copy,$(XCHECK_WDATA_TOP_NETLIST),$(XCHECK_WDATA_BUILD)/inputs/hsr_top.v)
	$(call xcheck_wdata_start,$(XCHECK_WDATA_BUILD)/top,$(XCHECK_WDATA_BUILD)/inputs/hsr_top.v,routed hsr_top)
	@start=$$(date +%s%N); status=0; \
	$(call XCHECK_WDATA_RUN,$(XCHECK_WDATA_BUILD)/top) > $(XCHECK_WDATA_BUILD)/top/run.log 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^\[|XCHECK|rror' $(XCHECK_WDATA_BUILD)/top/run.log | tail -n 12; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_WDATA_BUILD)/top/run.log)" = "XCHECK PASS" ]; then \
	  echo "xcheck-wdata: routed hsr_top passed in $$elapsed ms"; \
	else \
	  echo "xcheck-wdata: routed hsr_top FAILED (exit $$status) in $$elapsed ms"; exit 1; \
	fi

# Release 1.3's top resets the write data, so the run must stop on w_data known after reset
xcheck-wdata-test: xcheck-wdata-inputs
	$(call xcheck_wdata_copy,$(XCHECK_WDATA_OLD_TOP_NETLIST),$(XCHECK_WDATA_BUILD)/inputs/hsr_top_old.v)
	$(call xcheck_wdata_start,$(XCHECK_WDATA_BUILD)/old_top,$(XCHECK_WDATA_BUILD)/inputs/hsr_top_old.v,$\
	self-test on release 1.3's routed hsr_top)
	@start=$$(date +%s%N); status=0; \
	$(call XCHECK_WDATA_RUN,$(XCHECK_WDATA_BUILD)/old_top) > $(XCHECK_WDATA_BUILD)/old_top/run.log 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -m 1 "w_data known after reset" $(XCHECK_WDATA_BUILD)/old_top/run.log || true; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(XCHECK_WDATA_BUILD)/old_top/run.log)" = "XCHECK FAIL" ] \
	   && grep -q "w_data known after reset" $(XCHECK_WDATA_BUILD)/old_top/run.log; then \
	  echo "xcheck-wdata: self-test passed, the reset write data was caught in $$elapsed ms"; \
	else \
	  tail -n 5 $(XCHECK_WDATA_BUILD)/old_top/run.log; \
	  echo "xcheck-wdata: self-test FAILED, release 1.3's top went through (exit $$status)"; exit 1; \
	fi
