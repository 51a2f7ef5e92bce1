# Release 1.2: the counter ECO on release 1.1's layout

# Patched copy of the sources, which the ECO's sign-off configuration and benches read
ECO_COPY := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(shell find rtl tb model tests/cases tests/gen_cases.py tests/unit -type f 2>/dev/null) design.json $(ECO_PATCHES)

.PHONY: eco-sources
eco-sources: $(ECO_COPY)/design.json

# Copy the sources, point the design description at the copy, apply the patches in order,
# and keep the dates of the files whose content did not change.
$(ECO_COPY)/design.json: $(ECO_INPUTS) scripts/eco_sources.sh
	scripts/eco_sources.sh $(ECO_COPY) $(ECO_PATCHES)

# Synthesis of the patched top, with release 1.1's settings. Equivalence and the ECO stage
# take their new logic from this netlist.
ECO_BUILD := $(BUILD)/hsr_top_eco
hsr_top_eco_TOP := hsr_top
hsr_top_eco_RTL := $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(hsr_top_RTL))
hsr_top_eco_SDC := $(hsr_top_SDC)
hsr_top_eco_LIBS := $(hsr_top_LIBS)
hsr_top_eco_LEFS := $(hsr_top_LEFS)
hsr_top_eco_BLACKBOXES := $(hsr_top_BLACKBOXES)
hsr_top_eco_RESETS := $(hsr_top_RESETS)

.PHONY: synth-eco
synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_COPY)/design.json $(hsr_top_eco_SDC) $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top_eco)

# Registers whose next state the patch changes: the counters, the lane clears, the write
# response and the upper half of the read data. The patched synthesis adds the rest.
ECO_CHANGED := u_regs.frame_count[[]* u_regs.bad_frame_count[[]* u_regs.drop_count[[]* \
  u_regs.saturate_count[[]* u_regs.merge_error_count[[]* u_regs.lane_clear[[]* u_regs.s_axil_bresp[[]* \
  u_regs.s_axil_rdata[[]1[6-9][]]* u_regs.s_axil_rdata[[]2[0-9][]]* u_regs.s_axil_rdata[[]3[01][]]*
ECO_LIBS := $(CELL_LIB) $(call sram_lib,RM_IHPSG13_1P_256x32_c2_bm_bist) views/phy/sensor_rx_phy_$(SLOW).lib $(SLICE_VIEW)

.PHONY: eco-plan eco-top gds-eco
eco-plan: $(ECO_BUILD)/eco_plan.txt
eco-top: $(ECO_BUILD)/final.def
gds-eco: $(ECO_BUILD)/final.gds

# Plan the netlist change against release 1.1's synthesis and layout
$(ECO_BUILD)/eco_plan.txt: $(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.def scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --released $(TOP_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
	  --layout $(TOP_BUILD)/final.v $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') \
	  --plan $@ --summary $(ECO_BUILD)/eco_summary.txt

# The ECO stage on release 1.1's final top database, after its hold ECO
$(ECO_BUILD)/final.def: private SLICE_VIEWS = $(TOP_LAYOUT_SLICE_VIEWS)
$(ECO_BUILD)/final.def: export ECO_START = $(TOP_BUILD)/final.odb
$(ECO_BUILD)/final.def: export ECO_PLAN = $(ECO_BUILD)/eco_plan.txt
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco_plan.txt $(TOP_BUILD)/final.def flow/top/eco_counters.tcl flow/top/config.tcl $(FLOW_COMMON)
	$(call layout_stage,top,eco_counters,$(ECO_BUILD),$(ECO_BUILD)/synth.v,$(TOP_SDC),slow fast)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(SLICE_BUILD)/final.gds scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(SLICE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(ECO_BUILD)/gds.log

# The sign-off's frozen table, from the stage's change report. The configuration includes the
# committed copy, which the sign-off holds equal to this one.
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/frozen.toml

$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_counters_changes.txt $@

# Pictures of the ECO's top, with the added cells marked: the whole die and the register block
.PHONY: pictures-eco
pictures-eco: doc/images/hsr_top_eco_routed.png

doc/images/hsr_top_eco_routed.png: $(ECO_BUILD)/final.def scripts/picture_eco.tcl
	@mkdir -p doc/images
	DEF=$< CHANGES=$(ECO_BUILD)/reports/eco_counters_changes.txt IMAGE=$(ECO_BUILD)/routed_full.png \
	  DETAIL_IMAGE=$(ECO_BUILD)/routed_detail.png DETAIL_AREA="350 1800 1650 2200" OUT=$(ECO_BUILD)/picture \
	  SLICE_VIEWS=$(TOP_LAYOUT_SLICE_VIEWS) THREADS=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_eco.tcl > $(ECO_BUILD)/picture.log 2>&1
	convert $(ECO_BUILD)/routed_full.png -resize $(PICTURE_WIDTH_top)x -colors 64 PNG8:$@
	convert $(ECO_BUILD)/routed_detail.png -resize 900x -colors 64 PNG8:doc/images/hsr_top_eco_registers.png
	@echo "pictures: wrote $@ and doc/images/hsr_top_eco_registers.png"

# Clock arrival of the new leaves' sinks against their sibling leaves' sinks, one session for
# each corner. The test must reject the layout when the window is narrowed to 10 ps.
.PHONY: eco-clock-report eco-clock-report-test
eco_clock_report = test -f $(ECO_BUILD)/final.def || { echo "eco_clock: $(ECO_BUILD)/final.def is missing"; exit 1; }; \
  DEF=$(ECO_BUILD)/final.def OUT=$(ECO_BUILD)/clock SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_LAYOUT_SLICE_VIEWS) \
  THREADS=$(LAYOUT_THREADS) CORNER=$(1) $(LAYOUT) scripts/eco_clock_report.tcl 2>&1 | grep "^eco_clock: "; \
  test $${PIPESTATUS[0]} -eq 0

eco-clock-report:
	@$(call eco_clock_report,slow)
	@$(call eco_clock_report,fast)

eco-clock-report-test:
	@if (export LEAF_WINDOW=0.01; $(call eco_clock_report,slow)); then \
	  echo "eco-clock-report-test: a 10 ps window was not rejected"; exit 1; \
	else echo "eco-clock-report-test: a 10 ps window rejected as it should be"; fi
