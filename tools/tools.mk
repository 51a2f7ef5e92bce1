# Synthesis, simulation and equivalence commands

SYNTHESIS := gatesyn
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TOOL_THREADS ?= 8

# Synthesize one level from its settings in the Makefile ($(1)_TOP, $(1)_SDC and so on)
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@printf '%s\n' $($(1)_RTL) > $(BUILD)/$(1)/synth/files.txt
	@echo "synthesis: $(1) at the slow corner, log in $(BUILD)/$(1)/synth/synth.log"
	SYNTH_TOP=$($(1)_TOP) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
	SYNTH_FILES=$(BUILD)/$(1)/synth/files.txt \
	SYNTH_SDC=$($(1)_SDC) \
	SYNTH_LIBS="$($(1)_LIBS)" \
	SYNTH_LEFS="$($(1)_LEFS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_RESETS="$($(1)_RESETS)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/$(1)/synth/results.txt
endef

# Lint the RTL against the kit's cells and memories
# The kit's own cell models use primitives that the linter can't build, so the cells come from their Liberty view.
define lint_rtl
	@mkdir -p $(BUILD)/lint
	$(SYNTHESIS) models --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib -o $(BUILD)/lint/cells.v 2> $(BUILD)/lint/models.log
	@echo 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule' > $(BUILD)/lint/clock_gate.v
	$(SYNTHESIS) lint --top $(1) --rules chip --empty-blackboxes \
	  --ours $(BUILD)/lint/clock_gate.v --ours $(BUILD)/lint/cells.v \
	  $(foreach model,$(SRAM_MODELS),--ours $(model)) $(2)
	@echo "lint: $(1) clean"
endef

# Prove a level's synthesized netlist equal to its RTL
define equivalence
	tools/eqcheck.sh $(1) $(BUILD)/$(1) "$($(1)_LIBS)"
endef

# Four-state simulation of one bench: $(call simulate,FILE_LIST,TOP,SEED)
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)
endef

# Four-state reset check
-include tools/xcheck.mk
-include tools/xcheck_wdata.mk

# Scan shift through every chain of the placed netlists
-include tools/scan.mk

# Idle and full-load power on the routed netlists
-include tools/power.mk

# Clock gate checks: lane checks, active lead and the bus pipeline against the ungated one
-include tools/gates.mk

# Release 1.5 power tests: the dividers' unit bench and the slice lockstep
-include tools/power_tests.mk

# Release 1.5 analysis: the slice register groups' activity in the full-load window
-include tools/slice_activity.mk

# Installed tools that the flow calls
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(SIMULATOR) $(EQUIVALENCE) $(firstword $(LAYOUT)); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTHESIS) $(SIMULATOR) $(EQUIVALENCE) $(firstword $(LAYOUT)) found"

# Prove a level's placed or routed netlist equal to its RTL in functional mode.
# These never rebuild the netlist, so they run on whatever the layout last wrote.
# LEVEL_LAYOUT and LEVEL_EQUIV_WORK, where set, take the place of $(BUILD)/LEVEL for the
# netlist and for the work folder.
# $(call layout_equivalence,LEVEL,placed|final)
define layout_equivalence
	@PLACED_NETLIST=$(or $($(1)_LAYOUT),$(BUILD)/$(1))/$(2).v \
	PLACED_STAGES=$(BUILD)/$(1)/synth/stages \
	PLACED_WORK=$(or $($(1)_EQUIV_WORK),$(BUILD)/$(1))/eqcheck_$(2) \
	PLACED_TOP=$($(1)_TOP) \
	PLACED_LIBS="$($(1)_LIBS)" \
	PLACED_RTL="$($(1)_RTL)" \
	PLACED_BLACKBOXES="$($(1)_BLACKBOXES)" \
	PLACED_SCAN_OUTPUTS=scan_out \
	tools/eqcheck_placed.sh $(1)
endef

.PHONY: equiv-placed equiv-placed-slice equiv-placed-top equiv-final equiv-final-slice equiv-final-top
equiv-placed: equiv-placed-slice equiv-placed-top
equiv-placed-slice: | $(BUILD)/hsr_slice/placed.v
	$(call layout_equivalence,hsr_slice,placed)
equiv-placed-top: | $(BUILD)/hsr_top/placed.v
	$(call layout_equivalence,hsr_top,placed)
equiv-final: equiv-final-slice equiv-final-top
equiv-final-slice: | $(BUILD)/hsr_slice/final.v
	$(call layout_equivalence,hsr_slice,final)
equiv-final-top: | $(BUILD)/hsr_top/final.v
	$(call layout_equivalence,hsr_top,final)

# Report the paths that $(NAMED_PATHS) lists for a level, from its synthesized netlist
define report_paths
	@test -f $(BUILD)/$(1)/synth.v || { echo "paths: $(BUILD)/$(1)/synth.v is missing, run make synth-$(2) first"; exit 1; }
	@echo "paths: $(1), log in $(BUILD)/$(1)/synth/paths.log"
	@PATHS_TOP=$($(1)_TOP) \
	PATHS_NETLIST=$(BUILD)/$(1)/synth.v \
	PATHS_LIBS="$($(1)_LIBS)" \
	PATHS_LEFS="$($(1)_LEFS)" \
	PATHS_SDC=$($(1)_SDC) \
	PATHS_LIST=$(NAMED_PATHS) \
	PATHS_OUT=$(BUILD)/$(1)/synth/paths \
	$(SYNTHESIS) tools/report_paths.tcl > $(BUILD)/$(1)/synth/paths.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/synth/paths.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/paths/named_paths.txt
endef

.PHONY: paths paths-slice paths-top
paths: paths-slice paths-top
paths-slice:
	$(call report_paths,hsr_slice,slice)
paths-top:
	$(call report_paths,hsr_top,top)
