# Idle and full-load power from the workload on the routed netlists

POWER_WORK ?= $(abspath $(BUILD))/idle_power
POWER_THREADS ?= 4
POWER_SEED ?= 1
POWER_TOP_NETLIST ?= $(BUILD)/hsr_top/final.v
POWER_SLICE_NETLIST ?= $(BUILD)/hsr_slice/final.v
POWER_TOP_SPEF ?= $(BUILD)/hsr_top/final.spef
POWER_SLICE_SPEF ?= $(BUILD)/hsr_slice/final.spef
POWER_SDC ?= constraints/hsr_top_func.sdc
POWER_SCOPE ?= hsr_tb/dut
POWER_PLUSARGS ?=
POWER_SCRIPT := python3 scripts/idle_power.py
POWER_CORNER ?= typ_1p20V_25C
POWER_REPORT_CORNER ?= slow_1p08V_125C

POWER_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(macro).v)
POWER_BENCH = tb/hsr_tb_pkg.sv tb/sensor_rx_phy_model.sv tb/hsr_tb.sv tests/idle_power/power_windows.sv

# The netlist runs in two states from a random start, as sign-off's gate simulation does.
power_sim = $(SIMULATOR) sim $(POWER_MODELS) $(1) $(POWER_BENCH) -DFUNCTIONAL -nospecify \
  --top hsr_tb --top power_windows --seed $(POWER_SEED) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --cache $(POWER_WORK)/cache \
  --two-state=random:$(POWER_SEED) --two-state-fast --two-state-module hsr_top --two-state-module hsr_slice \
  +test=workload +period_ns=7.8125 $(POWER_PLUSARGS)

# Power of one window: $(call power_window,NAME,VCD,SCOPE,TOP_NETLIST,OUT[,CORNER])
power_window = POWER_WINDOW=$(1) POWER_VCD=$(2) POWER_CORNER=$(or $(6),$(POWER_CORNER)) POWER_SCOPE=$(3) POWER_OUT=$(5) POWER_THREADS=$(POWER_THREADS) \
  POWER_TOP_NETLIST=$(4) POWER_SLICE_NETLIST=$(POWER_WORK)/inputs/hsr_slice.v \
  POWER_TOP_SPEF=$(POWER_WORK)/inputs/hsr_top.spef POWER_SLICE_SPEF=$(POWER_WORK)/inputs/hsr_slice.spef \
  POWER_SDC=$(POWER_SDC) PDK_ROOT=$(PDK_ROOT) $(LAYOUT) scripts/idle_power.tcl > $(5)/$(1).log 2>&1

.PHONY: idle-power idle-power-inputs idle-power-activity idle-power-test

# Copy the routed netlists and parasitics, so that a layout run can't change them under the measurement
idle-power-inputs:
	@for file in $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(POWER_TOP_SPEF) $(POWER_SLICE_SPEF) $(POWER_SDC); do \
	  test -s $$file || { echo "power: $$file is missing, route both levels first"; exit 1; }; \
	done
	@mkdir -p $(POWER_WORK)/inputs $(POWER_WORK)/reports
	cp $(POWER_TOP_NETLIST) $(POWER_WORK)/inputs/hsr_top.v
	cp $(POWER_SLICE_NETLIST) $(POWER_WORK)/inputs/hsr_slice.v
	cp $(POWER_TOP_SPEF) $(POWER_WORK)/inputs/hsr_top.spef
	cp $(POWER_SLICE_SPEF) $(POWER_WORK)/inputs/hsr_slice.spef

# The RTL run that places the windows, which must leave its log in $(POWER_WORK)/rtl/workload.log
POWER_RTL_RUN ?= HSR_TB_BUILD=$(POWER_WORK)/rtl HSR_TB_THREADS=$(POWER_THREADS) tb/run_bench.sh workload

# Place the windows by the RTL run, then dump them from the netlist run
idle-power-activity: idle-power-inputs
	@echo "power: RTL workload run to place the windows"
	$(POWER_RTL_RUN)
	$(POWER_SCRIPT) windows --log $(POWER_WORK)/rtl/workload.log --out $(POWER_WORK)/windows.json \
	  | tee $(POWER_WORK)/windows.txt
	@echo "power: workload on the routed netlists, log in $(POWER_WORK)/gate.log"
	@rm -f $(POWER_WORK)/activity.vcd
	@start=$$(date +%s); \
	$(call power_sim,$(POWER_WORK)/inputs/hsr_slice.v $(POWER_WORK)/inputs/hsr_top.v) \
	  +power_vcd=$(POWER_WORK)/activity.vcd $$(tail -n 1 $(POWER_WORK)/windows.txt) > $(POWER_WORK)/gate.log 2>&1 \
	  || { tail -n 20 $(POWER_WORK)/gate.log; echo "power: the netlist run failed"; exit 1; }; \
	grep -E '^(FIGURE|POWER|BENCH)' $(POWER_WORK)/gate.log; \
	echo "power: netlist run took $$(( $$(date +%s) - start )) s"
	$(POWER_SCRIPT) split --windows $(POWER_WORK)/windows.json --log $(POWER_WORK)/gate.log \
	  --vcd $(POWER_WORK)/activity.vcd --top-netlist $(POWER_WORK)/inputs/hsr_top.v \
	  --slice-netlist $(POWER_WORK)/inputs/hsr_slice.v --out $(POWER_WORK) --gates $(POWER_GATES)

# The same windows at the slow corner are reported beside the judged figure
idle-power: idle-power-activity
	@for window in full idle; do \
	  echo "power: $$window window at $(POWER_CORNER), log in $(POWER_WORK)/reports/$$window.log"; \
	  $(call power_window,$$window,$(POWER_WORK)/$$window.vcd,$(POWER_SCOPE),$(POWER_WORK)/inputs/hsr_top.v,$(POWER_WORK)/reports) \
	    || { tail -n 5 $(POWER_WORK)/reports/$$window.log; echo "power: $$window window failed"; exit 1; }; \
	done
	@mkdir -p $(POWER_WORK)/reports_slow
	@for window in full idle; do \
	  echo "power: $$window window at $(POWER_REPORT_CORNER), log in $(POWER_WORK)/reports_slow/$$window.log"; \
	  $(call power_window,$$window,$(POWER_WORK)/$$window.vcd,$(POWER_SCOPE),$(POWER_WORK)/inputs/hsr_top.v,$(POWER_WORK)/reports_slow,$(POWER_REPORT_CORNER)) \
	    || { tail -n 5 $(POWER_WORK)/reports_slow/$$window.log; echo "power: $$window window failed"; exit 1; }; \
	done
	$(POWER_SCRIPT) judge --reports $(POWER_WORK)/reports_slow --corner $(POWER_REPORT_CORNER) --report-only \
	  | tee $(POWER_WORK)/reports_slow/judge.txt
	$(POWER_SCRIPT) judge --reports $(POWER_WORK)/reports --corner $(POWER_CORNER) --full-ceiling $(POWER_CEILING_MW) \
	  | tee $(POWER_WORK)/reports/judge.txt

# Each bad input must make the measurement fail: $(call power_expect_fail,NAME,COMMANDS,MESSAGE)
define power_expect_fail
	@echo "power: $(1) must fail"
	@mkdir -p $(POWER_WORK)/bad/$(1)
	@status=0; ( $(2) ) > $(POWER_WORK)/bad/$(1)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE '$(3)' $(POWER_WORK)/bad/$(1)/*.log; then \
	  echo "power: $(1) was rejected (exit $$status): $$(grep -h -m 1 -E '$(3)' $(POWER_WORK)/bad/$(1)/*.log)"; \
	else \
	  echo "power: $(1) went through (exit $$status), see $(POWER_WORK)/bad/$(1)/run.log"; exit 1; \
	fi
endef

BAD = $(POWER_WORK)/bad

idle-power-test:
	@for file in $(POWER_WORK)/full.vcd $(POWER_WORK)/activity.vcd $(POWER_WORK)/reports/full_power.rpt; do \
	  test -s $$file || { echo "power: $$file is missing, run make idle-power first"; exit 1; }; \
	done
	$(call power_expect_fail,full_as_idle,\
	  cp $(POWER_WORK)/reports/full_*.rpt $(BAD)/full_as_idle/ && \
	  $(call power_window,idle,$(POWER_WORK)/full.vcd,$(POWER_SCOPE),$(POWER_WORK)/inputs/hsr_top.v,$(BAD)/full_as_idle) && \
	  $(POWER_SCRIPT) judge --reports $(BAD)/full_as_idle --full-ceiling $(POWER_CEILING_MW),IDLE POWER FAIL)
	$(call power_expect_fail,missing_netlist,\
	  $(call power_window,full,$(POWER_WORK)/full.vcd,$(POWER_SCOPE),$(BAD)/missing_netlist/hsr_top.v,$(BAD)/missing_netlist),\
	  POWER_TOP_NETLIST .* is missing)
	$(call power_expect_fail,slice_scope,\
	  $(call power_window,full,$(POWER_WORK)/full.vcd,$(POWER_SCOPE)/u_slice0,$(POWER_WORK)/inputs/hsr_top.v,$(BAD)/slice_scope) && \
	  cp $(POWER_WORK)/reports/idle_*.rpt $(BAD)/slice_scope/ && \
	  $(POWER_SCRIPT) judge --reports $(BAD)/slice_scope --full-ceiling $(POWER_CEILING_MW),annotates [0-9.]+% of pins)
	$(call power_expect_fail,empty_window,\
	  sed -n '/^\$$dumpon/q;p' $(POWER_WORK)/activity.vcd > $(BAD)/empty_window/activity.vcd && \
	  $(POWER_SCRIPT) split --windows $(POWER_WORK)/windows.json --log $(POWER_WORK)/gate.log \
	    --vcd $(BAD)/empty_window/activity.vcd --top-netlist $(POWER_WORK)/inputs/hsr_top.v \
	    --slice-netlist $(POWER_WORK)/inputs/hsr_slice.v --out $(BAD)/empty_window --gates $(POWER_GATES),the dump has no idle window)
	$(call power_expect_fail,gate_open,\
	  id=$$(sed -n '/enddefinitions/q;/ \\u_core.u_sequencer.motion_gate_enable /p' $(POWER_WORK)/activity.vcd | awk '{print $$4}') && \
	  test -n "$$id" && \
	  awk -v id="$$id" '/^\$$dumpon/ { on = 1 } on && $$0 == "0" id { $$0 = "1" id } /^\$$end/ { on = 0 } { print }' \
	    $(POWER_WORK)/activity.vcd > $(BAD)/gate_open/activity.vcd && \
	  $(POWER_SCRIPT) split --windows $(POWER_WORK)/windows.json --log $(POWER_WORK)/gate.log \
	    --vcd $(BAD)/gate_open/activity.vcd --top-netlist $(POWER_WORK)/inputs/hsr_top.v \
	    --slice-netlist $(POWER_WORK)/inputs/hsr_slice.v --out $(BAD)/gate_open --gates $(POWER_GATES),1 clock gates are open)
	$(call power_expect_fail,bus_gate_open,\
	  id=$$(sed -n '/enddefinitions/q;/ \\u_bus_pipe.group_enable\[2\] /p' $(POWER_WORK)/activity.vcd | awk '{print $$4}') && \
	  test -n "$$id" && \
	  awk -v id="$$id" '/^\$$dumpon/ { on = 1 } on && $$0 == "0" id { $$0 = "1" id } /^\$$end/ { on = 0 } { print }' \
	    $(POWER_WORK)/activity.vcd > $(BAD)/bus_gate_open/activity.vcd && \
	  $(POWER_SCRIPT) split --windows $(POWER_WORK)/windows.json --log $(POWER_WORK)/gate.log \
	    --vcd $(BAD)/bus_gate_open/activity.vcd --top-netlist $(POWER_WORK)/inputs/hsr_top.v \
	    --slice-netlist $(POWER_WORK)/inputs/hsr_slice.v --out $(BAD)/bus_gate_open --gates $(POWER_GATES),1 clock gates are open.*u_bus_pipe.group_enable)
	$(call power_expect_fail,full_over_ceiling,\
	  $(POWER_SCRIPT) judge --reports $(POWER_WORK)/reports --full-ceiling 150,OVER the ceiling of 150.00 mW)
	@echo "power: every bad input was rejected"
