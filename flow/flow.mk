# Floorplan, placement and views of both levels

include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR SRAM_DIR

SLICE_BUILD := $(BUILD)/hsr_slice
TOP_BUILD := $(BUILD)/hsr_top
SLICE_NETLIST ?= $(SLICE_BUILD)/synth.v
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
SLICE_SDC := constraints/hsr_slice_func.sdc
TOP_SDC := constraints/hsr_top_func.sdc
TOP_SHIFT_SDC := constraints/hsr_top_shift.sdc
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/hsr_slice.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SLICE_VIEWS)/hsr_slice_$(corner).lib)
# The spare stage's procedures are read by no released stage
FLOW_COMMON := $(filter-out flow/common/spares.tcl,$(wildcard flow/common/*.tcl)) tools/layout_hook.tcl
PICTURE_WIDTH_slice := 420
PICTURE_WIDTH_top := 900

# Run one stage: $(call layout_stage,LEVEL_DIR,STAGE,OUT,NETLIST,SDC[,CORNERS])
define layout_stage
	@mkdir -p $(3)
	@echo "layout: $(1) $(2), log in $(3)/$(2).log"
	OUT=$(3) NETLIST=$(4) SDC=$(5) SLICE_VIEWS=$(SLICE_VIEWS) THREADS=$(LAYOUT_THREADS) FLOW_HOOK=$(LAYOUT_HOOK) \
	  $(if $(6),CORNERS="$(6)") $(LAYOUT) flow/$(1)/$(2).tcl > $(3)/$(2).log 2>&1 || { tail -n 20 $(3)/$(2).log; exit 1; }
	@grep -E "^(floorplan|scan|pdn|place|place_global_route|cts|cts_tree|global_route|route|eco|spares|views): " $(3)/$(2).log || true
endef

# Layout targets that the whole sign-off and CI run
LAYOUT_SLICE := place-slice views-slice route-slice gds-slice
LAYOUT_TOP := place-top route-top gds-top

.PHONY: ci-layout layout floorplan-slice place-slice views-slice floorplan-top place-top \
  check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-test \
  pictures early-placed early-placed-slice early-placed-top

layout: place-slice views-slice place-top
ci-layout: check-floorplan-test check-floorplan early-placed
floorplan-slice: $(SLICE_BUILD)/floorplan.def
place-slice: $(SLICE_BUILD)/placed.def
views-slice: $(SLICE_VIEW_FILES)
floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def

# Slice
$(SLICE_BUILD)/floorplan.def: $(SLICE_NETLIST) $(SLICE_SDC) flow/slice/config.tcl flow/slice/floorplan.tcl \
    flow/slice/pins.tcl flow/slice/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,slice,floorplan,$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/floorplan.def flow/slice/place.tcl
	$(call layout_stage,slice,place,$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC))

# Each corner's timing view comes from a session of its own
corner_role = $(if $(filter typ_%,$(1)),typical,$(firstword $(subst _, ,$(1))))

$(SLICE_VIEWS)/hsr_slice_%.lib: $(SLICE_BUILD)/placed.def flow/slice/views.tcl
	@mkdir -p $(SLICE_VIEWS)
	@echo "layout: slice view at the $(call corner_role,$*) corner"
	CORNER=$(call corner_role,$*) DEF=$< OUT=$(SLICE_BUILD) SDC=$(SLICE_SDC) THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/slice/views.tcl > $(SLICE_VIEWS)/views_$*.log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/views_$*.log; exit 1; }

$(SLICE_VIEWS)/hsr_slice.lef: $(SLICE_VIEWS)/hsr_slice_slow_1p08V_125C.lib

# Top
$(TOP_BUILD)/floorplan.def: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEW_FILES) flow/top/config.tcl flow/top/floorplan.tcl \
    flow/top/pins.tcl flow/top/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,top,floorplan,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/floorplan.def flow/top/place.tcl
	$(call layout_stage,top,place,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC))

# Floorplan and scan targets of the placed layouts
CHECK_FLOORPLAN = LEVEL=$(1) DEF=$(2) SLICE_VIEWS=$(SLICE_VIEWS) openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(SLICE_BUILD)/placed.def
	$(call CHECK_FLOORPLAN,slice,$<)
check-floorplan-top: $(TOP_BUILD)/placed.def
	$(call CHECK_FLOORPLAN,top,$<)

# The check must reject the bad slice layout kept in tests/cases
check-floorplan-test:
	tests/check_floorplan_test.sh

# Pictures of the placed levels
pictures: doc/images/hsr_slice_placed.png doc/images/hsr_top_placed.png

doc/images/hsr_%_placed.png: $(BUILD)/hsr_%/placed.def flow/common/picture.tcl
	@mkdir -p doc/images
	LEVEL=$* DEF=$< IMAGE=$(BUILD)/hsr_$*/placed_full.png OUT=$(BUILD)/hsr_$* SLICE_VIEWS=$(SLICE_VIEWS) THREADS=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(BUILD)/hsr_$*/picture.log 2>&1
	convert $(BUILD)/hsr_$*/placed_full.png -resize $(PICTURE_WIDTH_$*)x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# Sign-off's early checks on the placed layouts
early-placed: early-placed-slice early-placed-top
early-placed-slice: $(SLICE_BUILD)/placed.def
	signoff run signoff/hsr_slice.toml -j 8 --early $< --out $(SIGNOFF_OUT)/hsr_slice.placed.early
early-placed-top: $(TOP_BUILD)/placed.def
	signoff run signoff/hsr_top.toml -j 8 --early $< --out $(SIGNOFF_OUT)/hsr_top.placed.early

# Clock tree, routing and GDS of the slice, outside CI until they have settled
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_FINAL_VIEWS := $(SLICE_FINAL)/views
SLICE_FINAL_VIEW_FILES := $(SLICE_FINAL_VIEWS)/hsr_slice.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SLICE_FINAL_VIEWS)/hsr_slice_$(corner).lib)
SRAM_GDS := $(foreach name,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(name).gds)
SRAM_LEFS := $(foreach name,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(name).lef)
CLOCK_DEF ?= $(SLICE_BUILD)/final.def

.PHONY: cts-slice route-slice gds-slice views-final-slice clock-report-slice clock-report-test

cts-slice: $(SLICE_BUILD)/cts.def
route-slice: $(SLICE_BUILD)/final.def
gds-slice: $(SLICE_BUILD)/final.gds $(SLICE_FINAL_VIEW_FILES)
views-final-slice: $(SLICE_FINAL_VIEW_FILES)

# Repairs after the tree see the slow and fast corners together
$(SLICE_BUILD)/cts.def: $(SLICE_BUILD)/placed.def flow/slice/cts.tcl flow/slice/config.tcl $(FLOW_COMMON)
	$(call layout_stage,slice,cts,$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC),slow fast)

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/cts.def flow/slice/route.tcl
	$(call layout_stage,slice,route,$(SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC),slow fast)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def scripts/merge_gds.py
	@echo "gds: merging $< with the cell and memory layouts"
	klayout -zz -r scripts/merge_gds.py -rd design=hsr_slice -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  -rd layouts="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" > $(SLICE_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(SLICE_BUILD)/gds.log

$(SLICE_FINAL_VIEWS)/hsr_slice_%.lib: $(SLICE_BUILD)/final.def flow/slice/views.tcl
	@mkdir -p $(SLICE_FINAL_VIEWS)
	@echo "layout: routed slice view at the $(call corner_role,$*) corner"
	CORNER=$(call corner_role,$*) DEF=$< OUT=$(SLICE_FINAL) SDC=$(SLICE_SDC) THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/slice/views.tcl > $(SLICE_FINAL_VIEWS)/views_$*.log 2>&1 || { tail -n 20 $(SLICE_FINAL_VIEWS)/views_$*.log; exit 1; }

$(SLICE_FINAL_VIEWS)/hsr_slice.lef: $(SLICE_FINAL_VIEWS)/hsr_slice_slow_1p08V_125C.lib

# Clock skew, insertion and memory clock lead at the slow corner
clock-report-slice: $(CLOCK_DEF)
	LEVEL=slice DEF=$< SDC=$(SLICE_SDC) THREADS=$(LAYOUT_THREADS) REPORT=$(basename $<)_clock.rpt \
	  $(LAYOUT) scripts/clock_report.tcl 2>&1 | grep "^clock: "

# The report must fail on the placed slice, whose clock is still ideal
clock-report-test: $(SLICE_BUILD)/placed.def
	@if $(MAKE) -s clock-report-slice CLOCK_DEF=$<; then echo "clock-report-test: placed slice passed"; exit 1; \
	  else echo "clock-report-test: placed slice rejected as it should be"; fi

# Picture of the routed slice
doc/images/hsr_slice_routed.png: $(SLICE_BUILD)/final.def flow/common/picture.tcl
	@mkdir -p doc/images
	LEVEL=slice DEF=$< IMAGE=$(SLICE_BUILD)/routed_full.png OUT=$(SLICE_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) THREADS=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(SLICE_BUILD)/picture_routed.log 2>&1
	convert $(SLICE_BUILD)/routed_full.png -resize $(PICTURE_WIDTH_slice)x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# Clock tree, routing and GDS of the top on the routed slice views, outside CI until they have settled
TOP_LAYOUT_SLICE_VIEWS := $(SLICE_FINAL_VIEWS)
TOP_SRAM_NAMES := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_CLOCK_DEF ?= $(TOP_BUILD)/final.def

.PHONY: cts-top route-top gds-top clock-report-top clock-report-top-test

cts-top: $(TOP_BUILD)/cts.def
route-top: $(TOP_BUILD)/final.def
gds-top: $(TOP_BUILD)/final.gds

# The stages after placement time the slices by their routed views
$(TOP_BUILD)/cts.def $(TOP_BUILD)/routed.def $(TOP_BUILD)/final.def: private SLICE_VIEWS = $(TOP_LAYOUT_SLICE_VIEWS)

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/placed.def $(SLICE_FINAL_VIEW_FILES) flow/top/cts.tcl flow/top/config.tcl $(FLOW_COMMON)
	$(call layout_stage,top,cts,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC),slow fast)

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/cts.def flow/top/route.tcl
	$(call layout_stage,top,route,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SDC),slow fast)

# The ECO mends hold at the outputs in scan shift on the routed database
$(TOP_BUILD)/final.def: $(TOP_BUILD)/routed.def flow/top/eco.tcl $(TOP_SHIFT_SDC)
	$(call layout_stage,top,eco,$(TOP_BUILD),$(TOP_NETLIST),$(TOP_SHIFT_SDC),slow fast)

# The routed slice comes in as its own GDS, and the PHY stays a black box
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach name,$(TOP_SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef) views/phy/sensor_rx_phy.lef $(TOP_LAYOUT_SLICE_VIEWS)/hsr_slice.lef
TOP_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(TOP_SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(SLICE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(TOP_BUILD)/gds.log

# Top clock skew and insertion, and the pixel tree against the capture's hold rule, at the slow
# and the fast corner. The report reads the layout as it is and never rebuilds it, since a
# rebuild from a changed RTL would place the top again. The reports go beside the DEF unless
# TOP_CLOCK_OUT names a folder for them.
TOP_CLOCK_OUT ?=
# Gated branches on clk that the report must find
TOP_CLOCK_GATES ?= 8
top_clock_report = test -f $(1) || { echo "clock: $(1) is missing"; exit 1; }; \
  LEVEL=top DEF=$(1) SDC=$(TOP_SDC) SLICE_VIEWS=$(TOP_LAYOUT_SLICE_VIEWS) THREADS=$(LAYOUT_THREADS) CORNER=$(2) \
  TOP_CLOCK_GATES=$${TOP_CLOCK_GATES_ASKED:-$(TOP_CLOCK_GATES)} \
  $(if $(TOP_CLOCK_OUT),OUT=$(TOP_CLOCK_OUT) REPORT=$(TOP_CLOCK_OUT)/$(notdir $(basename $(1))),REPORT=$(basename $(1)))_clock_$(2).rpt \
  $(LAYOUT) scripts/clock_report_top.tcl 2>&1 | grep "^clock: "

clock-report-top:
	@$(call top_clock_report,$(TOP_CLOCK_DEF),slow)
	@$(call top_clock_report,$(TOP_CLOCK_DEF),fast)

# The report must fail on the placed top, whose clocks are still ideal, and on the routed top
# when the rule asks for more capture hold than the layout leaves
clock-report-top-test:
	@output=$$($(call top_clock_report,$(TOP_BUILD)/placed.def,slow) || true); echo "$$output"; \
	if echo "$$output" | grep -q "^clock: FAIL"; then echo "clock-report-top-test: placed top rejected as it should be"; \
	else echo "clock-report-top-test: placed top was not rejected"; exit 1; fi
	@output=$$(export CAPTURE_HOLD_FLOOR=1.0; $(call top_clock_report,$(TOP_CLOCK_DEF),fast) || true); echo "$$output"; \
	if echo "$$output" | grep -q "^clock: FAIL.*pix_clk insertion .* over its budget"; then \
	  echo "clock-report-top-test: a 1.0 ns capture hold floor rejected as it should be"; \
	else echo "clock-report-top-test: a 1.0 ns capture hold floor was not rejected"; exit 1; fi
	@output=$$(export TOP_CLOCK_GATES_ASKED=$$(( $(TOP_CLOCK_GATES) + 1 )); $(call top_clock_report,$(TOP_CLOCK_DEF),slow) || true); \
	echo "$$output" | tail -n 1; \
	if echo "$$output" | grep -q "^clock: FAIL.*$(TOP_CLOCK_GATES) gated branches on clk, expected $$(( $(TOP_CLOCK_GATES) + 1 ))"; then \
	  echo "clock-report-top-test: a missing gated branch rejected as it should be"; \
	else echo "clock-report-top-test: a missing gated branch was not rejected"; exit 1; fi
	@output=$$(export GATE_WINDOW=0.001; $(call top_clock_report,$(TOP_CLOCK_DEF),fast) || true); echo "$$output" | tail -n 1; \
	if echo "$$output" | grep -q "^clock: FAIL.*gated branch u_bus_pipe.u_group0_gate .* from the register mean"; then \
	  echo "clock-report-top-test: a gated branch off the register mean rejected as it should be"; \
	else echo "clock-report-top-test: a gated branch off the register mean was not rejected"; exit 1; fi

# Picture of the routed top
doc/images/hsr_top_routed.png: $(TOP_BUILD)/final.def flow/common/picture.tcl
	@mkdir -p doc/images
	LEVEL=top DEF=$< IMAGE=$(TOP_BUILD)/routed_full.png OUT=$(TOP_BUILD) SLICE_VIEWS=$(TOP_LAYOUT_SLICE_VIEWS) THREADS=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1
	convert $(TOP_BUILD)/routed_full.png -resize $(PICTURE_WIDTH_top)x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# Flat timing of the top with each slice's netlist and parasitics, one session for each
# corner and mode, side by side. The inputs default to the sign-off command's own layout
# and extraction of both levels (scripts/flat_timing.tcl).
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_THREADS ?= 4

.PHONY: flat-timing flat-timing-test

flat-timing:
	@rm -rf $(FLAT_OUT); mkdir -p $(FLAT_OUT)
	@pids=(); for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  session=$(FLAT_OUT)/$${mode}_$$corner; mkdir -p $$session; \
	  echo "flat-timing: $$corner $$mode, log in $$session/flat.log"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$session FLAT_THREADS=$(FLAT_THREADS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(LAYOUT) scripts/flat_timing.tcl > $$session/flat.log 2>&1 & pids+=($$!); \
	done; done; \
	failed=0; for pid in "$${pids[@]}"; do wait $$pid || failed=1; done; \
	printf 'corner\tmode\tcheck\tgroup\tworst_ns\ttns_ns\tviolations\n' > $(FLAT_OUT)/summary.tsv; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  session=$(FLAT_OUT)/$${mode}_$$corner; \
	  grep '^flat: ' $$session/flat.log || { echo "flat: $$corner $$mode ERROR, no verdict"; tail -n 5 $$session/flat.log; failed=1; }; \
	  if [ -f $$session/summary.tsv ]; then cat $$session/summary.tsv >> $(FLAT_OUT)/summary.tsv; else failed=1; fi; \
	done; done; \
	echo "flat-timing: summary in $(FLAT_OUT)/summary.tsv"; exit $$failed

# The flat run must fail on a wrongly placed slice SPEF, a too short clock period and a missing file
flat-timing-test:
	LAYOUT="$(LAYOUT)" SIGNOFF_OUT=$(SIGNOFF_OUT) tests/flat_timing/run_test.sh

# Antennas across the slice edges in the top's GDS. The layout tools see no antenna values
# on a hardened block's pins, and the kit's deck counts a diode that only a higher metal
# joins, so a copy of the deck is made at run time in which no diode protects a gate.
ANTENNA_OUT ?= $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(TOP_BUILD)/final.gds
ANTENNA_TOP_CELL ?= hsr_top

# The deck takes every processor unless ANTENNA_THREADS is set
ANTENNA_THREADS ?=

# Strict deck on one GDS: $(call antenna_strict,GDS,TOP_CELL,OUT)
define antenna_strict
	@mkdir -p $(3)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(3)/strict.drc
	@echo "antenna: strict deck on $(1), top cell $(2), log in $(3)/run.log"
	klayout -b -r $(3)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  $(if $(ANTENNA_THREADS),-rd threads=$(ANTENNA_THREADS)) \
	  -rd report=$(abspath $(3))/antenna.lyrdb > $(3)/run.log 2>&1 || { tail -n 20 $(3)/run.log; exit 1; }
	python3 scripts/antenna_markers.py $(3)/antenna.lyrdb
endef

.PHONY: antenna-strict antenna-strict-test antenna-strict-slice antenna-strict-top

antenna-strict: $(ANTENNA_GDS)
	$(call antenna_strict,$<,$(ANTENNA_TOP_CELL),$(ANTENNA_OUT))

# The newest layout of each level. These never rebuild the GDS, so an older release's can be
# given in its place.
ANTENNA_SLICE_GDS ?= $(BUILD)/hsr_slice_power/spares/final.gds
ANTENNA_TOP_GDS ?= $(BUILD)/hsr_top_mend/spares/final.gds
ANTENNA_SLICE_OUT ?= $(BUILD)/antenna_slice
ANTENNA_TOP_OUT ?= $(BUILD)/antenna_top

antenna-strict-slice:
	@test -s $(ANTENNA_SLICE_GDS) || { echo "antenna: $(ANTENNA_SLICE_GDS) is missing"; exit 1; }
	$(call antenna_strict,$(ANTENNA_SLICE_GDS),hsr_slice,$(ANTENNA_SLICE_OUT))

antenna-strict-top:
	@test -s $(ANTENNA_TOP_GDS) || { echo "antenna: $(ANTENNA_TOP_GDS) is missing"; exit 1; }
	$(call antenna_strict,$(ANTENNA_TOP_GDS),hsr_top,$(ANTENNA_TOP_OUT))

# The marker count must fail on a report with one marker and on one that names no rule
antenna-strict-test:
	@mkdir -p $(ANTENNA_OUT)/bad
	@printf '%s\n' '<report-database><categories><category><name>Ant.b_Metal2</name></category></categories>' \
	  '<items><item><category>'"'"'Ant.b_Metal2'"'"'</category><cell>hsr_top</cell></item></items></report-database>' > $(ANTENNA_OUT)/bad/one.lyrdb
	@printf '%s\n' '<report-database><categories></categories><items></items></report-database>' > $(ANTENNA_OUT)/bad/empty.lyrdb
	@for report in one empty; do \
	  if python3 scripts/antenna_markers.py $(ANTENNA_OUT)/bad/$$report.lyrdb; then echo "antenna: $$report.lyrdb passed"; exit 1; fi; \
	  echo "antenna: $$report.lyrdb rejected as it should be"; done
