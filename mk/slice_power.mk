# Release 1.5: gated divider stages, row-queue entries and result registers in a drop-in slice

# Release 1.4's patches and the stage gates, in a copy of their own. The lists and copies of
# releases 1.2 and 1.4 stay as they are.
POWER_COPY := $(BUILD)/eco_1_5
POWER_SLICE_BUILD := $(BUILD)/hsr_slice_power
POWER_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/release_1_5/*.patch))
POWER_INPUTS := $(METAL_INPUTS) $(filter-out $(METAL_PATCHES),$(POWER_PATCHES)) designs/hsr_slice.json

.PHONY: power-sources
power-sources: $(POWER_SLICE_BUILD)/design.json

$(POWER_COPY)/design.json: $(POWER_INPUTS) scripts/eco_sources.sh
	scripts/eco_sources.sh $(POWER_COPY) $(POWER_PATCHES)

$(POWER_SLICE_BUILD)/design.json: $(POWER_COPY)/design.json designs/hsr_slice.json scripts/slice_copy.py
	@mkdir -p $(dir $@)
	python3 scripts/slice_copy.py designs/hsr_slice.json $(POWER_COPY) $@

# Synthesis of the release 1.5 slice, with the released slice's settings
hsr_slice_power_TOP := hsr_slice
hsr_slice_power_RTL := $(patsubst rtl/%,$(POWER_COPY)/rtl/%,$(hsr_slice_RTL))
hsr_slice_power_SDC := $(hsr_slice_SDC)
hsr_slice_power_LIBS := $(hsr_slice_LIBS)
hsr_slice_power_LEFS := $(hsr_slice_LEFS)
hsr_slice_power_BLACKBOXES := $(hsr_slice_BLACKBOXES)
hsr_slice_power_RESETS := $(hsr_slice_RESETS)

.PHONY: synth-power lint-power equiv-power
synth-power: $(POWER_SLICE_BUILD)/synth.v

# The copy keeps the dates of files whose content did not change
$(hsr_slice_power_RTL): $(POWER_SLICE_BUILD)/design.json ;

$(POWER_SLICE_BUILD)/synth.v: $(hsr_slice_power_RTL) $(hsr_slice_power_SDC) tools/synth.tcl
	$(call synthesize,hsr_slice_power)

lint-power: power-sources
	$(call lint_rtl,hsr_slice,$(hsr_slice_power_RTL))

equiv-power: $(POWER_SLICE_BUILD)/synth.v
	$(call equivalence,hsr_slice_power)

# Layout of the release 1.5 slice: its own floorplan on release 1.1's outline, bands and memory
# places, then the released placement, tree and routing stages and release 1.3's spare stage
POWER_SLICE_NETLIST := $(POWER_SLICE_BUILD)/synth.v
POWER_PIN_DEF := $(BUILD)/hsr_slice_spares/final.def
POWER_LEF_REFERENCE := $(BUILD)/hsr_slice_spares/final/views/hsr_slice.lef
POWER_SPARE_BUILD := $(POWER_SLICE_BUILD)/spares
POWER_SLICE_VIEWS := $(POWER_SPARE_BUILD)/final/views
POWER_SLICE_VIEW_FILES := $(POWER_SLICE_VIEWS)/hsr_slice.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(POWER_SLICE_VIEWS)/hsr_slice_$(corner).lib)

.PHONY: floorplan-power place-power cts-power route-power spares-power views-power gds-power layout-power

floorplan-power: $(POWER_SLICE_BUILD)/floorplan.def
place-power: $(POWER_SLICE_BUILD)/placed.def
cts-power: $(POWER_SLICE_BUILD)/cts.def
route-power: $(POWER_SLICE_BUILD)/final.def
spares-power: $(POWER_SPARE_BUILD)/final.def
views-power: $(POWER_SLICE_VIEW_FILES)
gds-power: $(POWER_SPARE_BUILD)/final.gds
layout-power: spares-power views-power gds-power

# The pins come from release 1.3's final slice, whose abstract release 1.4's top holds
$(POWER_SLICE_BUILD)/floorplan.def: export PIN_DEF = $(POWER_PIN_DEF)
$(POWER_SLICE_BUILD)/floorplan.def: $(POWER_SLICE_NETLIST) $(SLICE_SDC) flow/slice/config.tcl flow/slice/floorplan_power.tcl \
    flow/slice/pins_released.tcl flow/slice/pdn.tcl $(FLOW_COMMON) | $(POWER_PIN_DEF)
	$(call layout_stage,slice,floorplan_power,$(POWER_SLICE_BUILD),$(POWER_SLICE_NETLIST),$(SLICE_SDC))

$(POWER_SLICE_BUILD)/placed.def: $(POWER_SLICE_BUILD)/floorplan.def flow/slice/place.tcl
	$(call layout_stage,slice,place,$(POWER_SLICE_BUILD),$(POWER_SLICE_NETLIST),$(SLICE_SDC))

$(POWER_SLICE_BUILD)/cts.def: $(POWER_SLICE_BUILD)/placed.def flow/slice/cts.tcl flow/slice/config.tcl $(FLOW_COMMON)
	$(call layout_stage,slice,cts,$(POWER_SLICE_BUILD),$(POWER_SLICE_NETLIST),$(SLICE_SDC),slow fast)

# Routing starts only once the tree's register means are held to release 1.3's
$(POWER_SLICE_BUILD)/final.def: $(POWER_SLICE_BUILD)/cts.def flow/slice/route.tcl $(POWER_SLICE_BUILD)/reports/clock_compare.txt
	$(call layout_stage,slice,route,$(POWER_SLICE_BUILD),$(POWER_SLICE_NETLIST),$(SLICE_SDC),slow fast)

$(POWER_SPARE_BUILD)/final.def: export SPARE_START = $(POWER_SLICE_BUILD)/final.odb
$(POWER_SPARE_BUILD)/final.def: $(POWER_SLICE_BUILD)/final.def flow/slice/spares.tcl flow/slice/config.tcl $(SPARE_COMMON)
	$(call layout_stage,slice,spares,$(POWER_SPARE_BUILD),$(POWER_SLICE_NETLIST),$(SLICE_SDC),slow fast)

$(POWER_SPARE_BUILD)/final.gds: $(POWER_SPARE_BUILD)/final.def scripts/merge_gds.py
	@echo "gds: merging $< with the cell and memory layouts"
	klayout -zz -r scripts/merge_gds.py -rd design=hsr_slice -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  -rd layouts="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" > $(POWER_SPARE_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(POWER_SPARE_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(POWER_SPARE_BUILD)/gds.log

$(POWER_SLICE_VIEWS)/hsr_slice_%.lib: $(POWER_SPARE_BUILD)/final.def flow/slice/views.tcl
	@mkdir -p $(POWER_SLICE_VIEWS)
	@echo "layout: release 1.5 slice view at the $(call corner_role,$*) corner"
	CORNER=$(call corner_role,$*) DEF=$< OUT=$(POWER_SPARE_BUILD)/final SDC=$(SLICE_SDC) THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/slice/views.tcl > $(POWER_SLICE_VIEWS)/views_$*.log 2>&1 || { tail -n 20 $(POWER_SLICE_VIEWS)/views_$*.log; exit 1; }

$(POWER_SLICE_VIEWS)/hsr_slice.lef: $(POWER_SLICE_VIEWS)/hsr_slice_slow_1p08V_125C.lib

# Register means of the tree at slow and fast, in both modes, against release 1.3's, whose tree is
# release 1.1's (the spare stage adds no clock sink). The memory lead window is held at the slow
# corner, as the released report holds it.
POWER_CLOCK_REFERENCE ?= $(SLICE_BUILD)/cts.def
POWER_MEAN_TOLERANCE := 0.02
POWER_PORT_TOLERANCE := 0.1
POWER_CLOCK_OUT := $(POWER_SLICE_BUILD)/clock_compare

# $(call power_clock,DEF,CORNER,MODE,REPORT[,REFERENCE])
power_clock = env $$lead_window LEVEL=slice DEF=$(1) SDC=constraints/hsr_slice_$(3).sdc THREADS=2 CORNER=$(2) OUT=$(POWER_CLOCK_OUT) \
  REPORT=$(POWER_CLOCK_OUT)/$(4).rpt \
  $(if $(5),REFERENCE_REPORT=$(5) MEAN_TOLERANCE=$(POWER_MEAN_TOLERANCE) PORT_TOLERANCE=$(POWER_PORT_TOLERANCE)) \
  $(LAYOUT) scripts/clock_report.tcl 2>&1 | grep "^clock: " > $(POWER_CLOCK_OUT)/$(4).txt

.PHONY: clock-compare-power
clock-compare-power: $(POWER_SLICE_BUILD)/reports/clock_compare.txt

$(POWER_SLICE_BUILD)/reports/clock_compare.txt: $(POWER_SLICE_BUILD)/cts.def $(POWER_CLOCK_REFERENCE) scripts/clock_report.tcl
	@mkdir -p $(POWER_CLOCK_OUT) $(dir $@)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  lead_window=""; if [ $$corner = fast ]; then lead_window="LEAD_MIN=-10 LEAD_MAX=10"; fi; \
	  $(call power_clock,$(POWER_CLOCK_REFERENCE),$$corner,$$mode,reference_$${corner}_$$mode) || true; \
	  $(call power_clock,$<,$$corner,$$mode,power_$${corner}_$$mode,$(POWER_CLOCK_OUT)/reference_$${corner}_$$mode.txt) || true; \
	  echo "clock: $$corner $$mode"; grep -E "^clock: (register mean|port register mean|[0-9]+ memory pins|FAIL)" \
	    $(POWER_CLOCK_OUT)/power_$${corner}_$$mode.txt | sed 's/^/  /'; \
	  tail -n 1 $(POWER_CLOCK_OUT)/power_$${corner}_$$mode.txt | grep -q "^clock: PASS" || status=1; \
	done; done > $@.part; cat $@.part; \
	if [ $$status -ne 0 ]; then echo "clock-compare-power: FAIL"; exit 1; fi; mv $@.part $@; echo "clock-compare-power: PASS"

# The release 1.5 abstract against release 1.3's. Its geometry (pins, obstructions, size) must be
# byte-equal. The antenna figures of each pin come from the slice's own wiring at that pin, which
# a new netlist routes afresh, so they are listed and left to the top's antenna checks.
.PHONY: power-lef
power-lef: $(POWER_SLICE_VIEWS)/hsr_slice.lef $(POWER_LEF_REFERENCE)
	python3 scripts/lef_compare.py $(POWER_LEF_REFERENCE) $< --report $(POWER_SLICE_BUILD)/reports/lef_compare.txt

# Synthesis of the release 1.5 top, with the slice a black box as before. The top's own RTL is
# release 1.4's, so the netlist must come out equal to release 1.4's synthesis.
hsr_top_power_TOP := hsr_top
hsr_top_power_RTL := $(patsubst rtl/%,$(POWER_COPY)/rtl/%,$(hsr_top_RTL))
hsr_top_power_SDC := $(hsr_top_SDC)
hsr_top_power_LIBS := $(hsr_top_LIBS)
hsr_top_power_LEFS := $(hsr_top_LEFS)
hsr_top_power_BLACKBOXES := $(hsr_top_BLACKBOXES)
hsr_top_power_RESETS := $(hsr_top_RESETS)

.PHONY: synth-top-power top-power-netlist
synth-top-power: $(BUILD)/hsr_top_power/synth.v

$(filter-out $(hsr_slice_power_RTL),$(hsr_top_power_RTL)): $(POWER_SLICE_BUILD)/design.json ;

$(BUILD)/hsr_top_power/synth.v: $(hsr_top_power_RTL) $(hsr_top_power_SDC) $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top_power)

top-power-netlist: $(BUILD)/hsr_top_power/synth.v $(BUILD)/hsr_top_metal/synth.v
	@if cmp -s $^; then echo "top-power: the release 1.5 top netlist equals release 1.4's"; \
	else echo "top-power: the release 1.5 top netlist differs from release 1.4's"; exit 1; fi

# Release 1.4's final top with the release 1.5 slices: the same database, a new GDS merge
POWER_TOP_BUILD := $(BUILD)/hsr_top_power
POWER_TOP_START := $(BUILD)/hsr_top_metal
POWER_TOP_LEFS = $(filter-out %/hsr_slice.lef,$(SPARE_TOP_LEFS)) $(POWER_SLICE_VIEWS)/hsr_slice.lef

.PHONY: top-power gds-top-power
top-power: $(POWER_TOP_BUILD)/final.def
gds-top-power: $(POWER_TOP_BUILD)/final.gds

$(POWER_TOP_BUILD)/final.def: $(POWER_TOP_START)/final.def
	@mkdir -p $(POWER_TOP_BUILD)
	cp $(POWER_TOP_START)/final.def $(POWER_TOP_START)/final.v $(POWER_TOP_START)/final.spef $(POWER_TOP_BUILD)/
	@echo "top-power: release 1.4's final top copied to $(POWER_TOP_BUILD)"

$(POWER_TOP_BUILD)/final.gds: $(POWER_TOP_BUILD)/final.def $(POWER_SPARE_BUILD)/final.gds $(POWER_SLICE_VIEWS)/hsr_slice.lef scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and release 1.5 slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(POWER_TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(POWER_SPARE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(POWER_TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(POWER_TOP_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(POWER_TOP_BUILD)/gds.log

# The top's layout against release 1.4's final top, in place of the sign-off's frozen check,
# which refuses a start equal to the final layout: the DEF and the netlist byte-equal, and no
# cell added, removed, moved or resized by name
.PHONY: top-power-frozen top-power-frozen-test
top-power-frozen:
	cmp $(POWER_TOP_START)/final.def $(POWER_TOP_BUILD)/final.def
	cmp $(POWER_TOP_START)/final.v $(POWER_TOP_BUILD)/final.v
	python3 scripts/def_changes.py $(POWER_TOP_START)/final.def $(POWER_TOP_BUILD)/final.def --added 0
	@echo "top-power-frozen: the release 1.5 top is release 1.4's final top, byte for byte"

# The check must fail on release 1.3's top, whose wiring release 1.4 changed
top-power-frozen-test:
	@if $(MAKE) --no-print-directory top-power-frozen POWER_TOP_BUILD=$(BUILD)/hsr_top_spares > $(BUILD)/top_power_frozen_test.log 2>&1; then \
	  echo "top-power-frozen-test: release 1.3's top passed as release 1.4's"; exit 1; \
	else grep -m 1 "differ" $(BUILD)/top_power_frozen_test.log; \
	  echo "top-power-frozen-test: release 1.3's top rejected as it should be"; fi

# Own checks of release 1.5
POWER_OUT ?= $(BUILD)/power_checks

.PHONY: power-signoff-scripts power-checks-slice power-checks-top power-check-floorplan-slice power-check-clock-slice

power-check-floorplan-slice:
	@test -s $(POWER_SPARE_BUILD)/final.def || { echo "floorplan: $(POWER_SPARE_BUILD)/final.def is missing"; exit 1; }
	SPARE_DISTANCE=$(SPARE_DISTANCE) $(call CHECK_FLOORPLAN,slice,$(POWER_SPARE_BUILD)/final.def)

# The released slice clock report on the routed slice, then the register means against release
# 1.3's at both corners and in both modes
power-check-clock-slice:
	$(MAKE) --no-print-directory clock-report-slice CLOCK_DEF=$(POWER_SPARE_BUILD)/final.def
	$(MAKE) --no-print-directory clock-compare-power

power-checks-slice: power-check-floorplan-slice power-check-clock-slice power-lef top-power-netlist top-power-frozen
	$(MAKE) power-divider slice-ports power-lockstep
	$(MAKE) antenna-strict-slice ANTENNA_THREADS=4

# The top's checks are release 1.2's, on release 1.4's top with the release 1.5 slices inside.
# The idle-power judge takes release 1.5's gates, the top's 12 and 26 more in each slice, and
# its full-load ceiling.
POWER_RELEASE_GATES := 116
POWER_RELEASE_CEILING_MW := 141.1

power-checks-top:
	$(MAKE) eco-checks ECO_LEVEL=hsr_top_power ECO_RTL_COPY=$(POWER_COPY) ECO_LAYOUT=$(POWER_TOP_BUILD) \
	  POWER_GATES=$(POWER_RELEASE_GATES) POWER_CEILING_MW=$(POWER_RELEASE_CEILING_MW) \
	  ECO_SIGNOFF=$(SIGNOFF_OUT)/hsr_top_power ECO_OUT=$(POWER_OUT)/top \
	  ECO_SLICE_LAYOUT=$(POWER_SPARE_BUILD) ECO_SLICE_SIGNOFF=$(SIGNOFF_OUT)/hsr_slice_power \
	  ECO_SLICE_VIEWS=$(POWER_SLICE_VIEWS) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) ECO_SPARE_USED="$(METAL_TIES)"

power-signoff-scripts:
	@failed=""; \
	$(MAKE) -k power-checks-slice || failed="$$failed power-checks-slice"; \
	$(MAKE) power-checks-top || failed="$$failed power-checks-top"; \
	$(MAKE) idle-power-judge-test POWER_JUDGE_RUN=$(POWER_OUT)/top/idle_power POWER_JUDGE_WORK=$(POWER_OUT)/power_judge \
	  POWER_GATES=$(POWER_RELEASE_GATES) POWER_CEILING_MW=$(POWER_RELEASE_CEILING_MW) || failed="$$failed idle-power-judge-test"; \
	$(MAKE) antenna-strict-top ANTENNA_THREADS=4 || failed="$$failed antenna-strict-top"; \
	if [ -n "$$failed" ]; then echo "power-signoff-scripts: FAILED:$$failed"; exit 1; fi; \
	echo "power-signoff-scripts: every check passed"

# Picture of the release 1.5 slice with the stage gates and their flops marked
.PHONY: pictures-power
pictures-power: doc/images/hsr_slice_power.png

doc/images/hsr_slice_power.png: $(POWER_SPARE_BUILD)/final.def scripts/picture_gates.tcl
	@mkdir -p doc/images $(POWER_SLICE_BUILD)/picture
	DEF=$< IMAGE=$(POWER_SLICE_BUILD)/gates_full.png OUT=$(POWER_SLICE_BUILD)/picture SLICE_VIEWS=$(SLICE_VIEWS) THREADS=4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_gates.tcl > $(POWER_SLICE_BUILD)/picture.log 2>&1
	convert $(POWER_SLICE_BUILD)/gates_full.png -resize 500x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# Picture of the whole routed top of release 1.5, release 1.4's top with the new slices
doc/images/hsr_top_power.png: $(POWER_TOP_BUILD)/final.def flow/common/picture.tcl
	@mkdir -p doc/images $(POWER_TOP_BUILD)/picture
	LEVEL=top DEF=$< IMAGE=$(POWER_TOP_BUILD)/routed_full.png OUT=$(POWER_TOP_BUILD)/picture SLICE_VIEWS=$(POWER_SLICE_VIEWS) \
	  THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/common/picture.tcl > $(POWER_TOP_BUILD)/picture.log 2>&1
	convert $(POWER_TOP_BUILD)/routed_full.png -resize 600x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

pictures-power: doc/images/hsr_top_power.png

# CI: the release 1.5 slice through routing and the spare stage, its early sign-off checks, the
# abstract against release 1.3's, the tree's register means, and the gate tests
.PHONY: ci-power
ci-power:
	$(MAKE) layout-1.5
	$(MAKE) released-md5 SIGNOFF_RELEASE=1.5
	$(MAKE) top-power-frozen top-power-frozen-test
	signoff run signoff/hsr_slice_power.toml -j 4 --early $(POWER_SLICE_BUILD)/placed.def --out $(CI_OUT)/hsr_slice_power.early
	$(MAKE) power-check-floorplan-slice
	$(MAKE) power-divider power-divider-test
	$(MAKE) slice-ports slice-ports-test
	$(MAKE) power-lockstep power-lockstep-test
