# Release 1.5 analysis: the share of full-load cycles in which each register group of the slice
# loads and changes, and the saving of gating the groups, from release 1.4's power reports
# (runs/slice_power.rst)
#
# The full-load window is the idle-power flow's: the locked bench's RTL workload run places it
# (scripts/idle_power.py windows), and the simulator's run of the same bench carries the monitor
# tests/slice_power/slice_activity.sv as a second top, on release 1.4's RTL (rtl/) and on a copy
# patched with release 1.5's stage gates (eco/release_1_5). The estimate reads the released
# measurement of release 1.4's metal-only top: its instance report of the full window at the
# typical corner, its judged figures, and the routed slice netlist that it read.

SLICE_ACTIVITY_BUILD ?= $(abspath $(BUILD))/slice_activity
SLICE_ACTIVITY_THREADS ?= 4
SLICE_ACTIVITY_SEED ?= 1
SLICE_ACTIVITY_POWER ?= $(BUILD)/metal_checks/top/idle_power
SLICE_ACTIVITY_GATED_PATCHES ?= $(sort $(wildcard eco/release_1_5/*.patch))
SLICE_ACTIVITY_SCRIPT := python3 tests/slice_power/slice_activity.py
SLICE_ACTIVITY_TOPS := hsr_tb --top slice_activity
SLICE_ACTIVITY_GATED := $(SLICE_ACTIVITY_BUILD)/release_1_5

SLICE_ACTIVITY_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                          RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                          RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)
SLICE_ACTIVITY_BENCH := tb/hsr_tb_pkg.sv tb/sensor_rx_phy_model.sv tb/hsr_tb.sv tests/slice_power/slice_activity.sv

# File list of one run: $(call slice_activity_files,FOLDER,RTL,DEFINES)
slice_activity_files = mkdir -p $(1) && printf '%s\n' +define+FUNCTIONAL $(3) +incdir+tests/slice_power \
  $(SLICE_ACTIVITY_MODELS) $(2) $(SLICE_ACTIVITY_BENCH) > $(1)/files.f

# The locked bench's workload with the monitor in the placed window: $(call slice_activity_run,FOLDER)
# The bench is judged from the log by the script, since the simulator exits 0 on a failing bench.
slice_activity_run = $(call simulate,$(1)/files.f,$(SLICE_ACTIVITY_TOPS),$(SLICE_ACTIVITY_SEED)) \
  $(call slice_activity_sim_options,$(1)/cache) +test=workload +period_ns=7.8125 \
  $$(tail -n 1 $(SLICE_ACTIVITY_BUILD)/windows.txt) > $(1)/workload.log 2>&1 \
  || { tail -n 20 $(1)/workload.log; echo "slice activity: the run in $(1) failed"; exit 1; }

.PHONY: slice-activity
slice-activity:
	@for file in $(SLICE_ACTIVITY_POWER)/windows.json $(SLICE_ACTIVITY_POWER)/inputs/hsr_slice.v \
	  $(SLICE_ACTIVITY_POWER)/reports/full_instances.rpt $(SLICE_ACTIVITY_POWER)/reports/figures.json; do \
	  test -s $$file || { echo "slice activity: $$file is missing, run release 1.4's idle-power measurement first"; exit 1; }; \
	done
	@mkdir -p $(SLICE_ACTIVITY_BUILD)
	@date +%s > $(SLICE_ACTIVITY_BUILD)/start
	@echo "slice activity: RTL workload run to place the windows"
	HSR_TB_BUILD=$(SLICE_ACTIVITY_BUILD)/rtl HSR_TB_THREADS=$(SLICE_ACTIVITY_THREADS) tb/run_bench.sh workload
	python3 scripts/idle_power.py windows --log $(SLICE_ACTIVITY_BUILD)/rtl/workload.log \
	  --out $(SLICE_ACTIVITY_BUILD)/windows.json | tee $(SLICE_ACTIVITY_BUILD)/windows.txt
	@echo "slice activity: release 1.4's RTL with the monitor, log in $(SLICE_ACTIVITY_BUILD)/release_1_4/workload.log"
	@$(call slice_activity_files,$(SLICE_ACTIVITY_BUILD)/release_1_4,$(hsr_top_RTL),)
	$(call slice_activity_run,$(SLICE_ACTIVITY_BUILD)/release_1_4)
ifneq ($(SLICE_ACTIVITY_GATED_PATCHES),)
	@echo "slice activity: release 1.5's RTL ($(SLICE_ACTIVITY_GATED_PATCHES)) with the monitor, log in $(SLICE_ACTIVITY_GATED)/workload.log"
	@rm -rf $(SLICE_ACTIVITY_GATED) && mkdir -p $(SLICE_ACTIVITY_GATED) && cp -R rtl $(SLICE_ACTIVITY_GATED)/rtl
	@for patch in $(SLICE_ACTIVITY_GATED_PATCHES); do \
	  patch -p1 --batch --forward --quiet -d $(SLICE_ACTIVITY_GATED) < $$patch \
	    || { echo "slice activity: $$patch does not apply to rtl/"; exit 1; }; \
	done
	@$(call slice_activity_files,$(SLICE_ACTIVITY_GATED),$(addprefix $(SLICE_ACTIVITY_GATED)/,$(hsr_top_RTL)),+define+SLICE_ACTIVITY_GATED)
	$(call slice_activity_run,$(SLICE_ACTIVITY_GATED))
endif
	$(SLICE_ACTIVITY_SCRIPT) table --log $(SLICE_ACTIVITY_BUILD)/release_1_4/workload.log \
	  $(if $(SLICE_ACTIVITY_GATED_PATCHES),--gated-log $(SLICE_ACTIVITY_GATED)/workload.log) \
	  --windows $(SLICE_ACTIVITY_BUILD)/windows.json --released-windows $(SLICE_ACTIVITY_POWER)/windows.json \
	  --out $(SLICE_ACTIVITY_BUILD)
	$(SLICE_ACTIVITY_SCRIPT) estimate --activity $(SLICE_ACTIVITY_BUILD)/activity.json \
	  --instances $(SLICE_ACTIVITY_POWER)/reports/full_instances.rpt --figures $(SLICE_ACTIVITY_POWER)/reports/figures.json \
	  --netlist $(SLICE_ACTIVITY_POWER)/inputs/hsr_slice.v --out $(SLICE_ACTIVITY_BUILD)
	@echo "slice activity: took $$(( $$(date +%s) - $$(cat $(SLICE_ACTIVITY_BUILD)/start) )) s, tables in $(SLICE_ACTIVITY_BUILD)/activity.txt and estimate.txt"
