# Release 1.7: the top's two mends after release 1.6, laid out again around release 1.5's slices

# Release 1.6's patches and the two mends, in a copy of their own
MEND_COPY := $(BUILD)/eco_1_7
MEND_PATCHES := $(FIX_PATCHES) $(sort $(wildcard eco/release_1_7/*.patch))
MEND_INPUTS := $(FIX_INPUTS) $(filter-out $(FIX_PATCHES),$(MEND_PATCHES))

.PHONY: mend-sources
mend-sources: $(MEND_COPY)/design.json

$(MEND_COPY)/design.json: $(MEND_INPUTS) scripts/eco_sources.sh
	scripts/eco_sources.sh $(MEND_COPY) $(MEND_PATCHES)
	@touch $@

# Synthesis of the release 1.7 top, with the slice a black box timed, as in every release, by the
# placed slice's view, whose clock is still ideal like the top's
MEND_TOP_BUILD := $(BUILD)/hsr_top_mend
hsr_top_mend_TOP := hsr_top
hsr_top_mend_RTL := $(patsubst rtl/%,$(MEND_COPY)/rtl/%,$(hsr_top_RTL))
hsr_top_mend_SDC := $(hsr_top_SDC)
hsr_top_mend_LIBS := $(hsr_top_LIBS)
hsr_top_mend_LEFS := $(hsr_top_LEFS)
hsr_top_mend_BLACKBOXES := $(hsr_top_BLACKBOXES)
hsr_top_mend_RESETS := $(hsr_top_RESETS)

.PHONY: synth-top-mend lint-mend
synth-top-mend: $(MEND_TOP_BUILD)/synth.v

# The copy keeps the dates of files whose content did not change
$(hsr_top_mend_RTL): $(MEND_COPY)/design.json ;

$(MEND_TOP_BUILD)/synth.v: $(hsr_top_mend_RTL) $(hsr_top_mend_SDC) $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top_mend)

# The PHY's stub stays in, as in make lint, since the linter knows no module without a source
lint-mend: mend-sources
	$(call lint_rtl,hsr_top,$(call design_files,$(MEND_COPY)/design.json))

# Layout of the release 1.7 top: release 1.1's floorplan, placement, tree, routing and hold
# stages on the new netlist, then release 1.3's spare stage. Floorplan and placement time the
# slices by the placed slice's views, as release 1.1 did, and the stages from the tree on by
# release 1.5's routed views.
MEND_TOP_NETLIST := $(MEND_TOP_BUILD)/synth.v
MEND_SPARE_BUILD := $(MEND_TOP_BUILD)/spares
MEND_TOP_LEFS = $(POWER_TOP_LEFS)
MEND_TOP_DEFS := $(addprefix $(MEND_TOP_BUILD)/,floorplan.def placed.def cts.def routed.def final.def) $(MEND_SPARE_BUILD)/final.def

.PHONY: floorplan-top-mend place-top-mend cts-top-mend route-top-mend top-mend gds-top-mend layout-top-mend
floorplan-top-mend: $(MEND_TOP_BUILD)/floorplan.def
place-top-mend: $(MEND_TOP_BUILD)/placed.def
cts-top-mend: $(MEND_TOP_BUILD)/cts.def
route-top-mend: $(MEND_TOP_BUILD)/final.def
top-mend: $(MEND_SPARE_BUILD)/final.def
gds-top-mend: $(MEND_SPARE_BUILD)/final.gds
layout-top-mend: top-mend gds-top-mend

$(filter-out %/floorplan.def %/placed.def,$(MEND_TOP_DEFS)): private SLICE_VIEWS = $(POWER_SLICE_VIEWS)

$(MEND_TOP_BUILD)/floorplan.def: $(MEND_TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEW_FILES) flow/top/config.tcl flow/top/floorplan.tcl \
    flow/top/pins.tcl flow/top/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,top,floorplan,$(MEND_TOP_BUILD),$(MEND_TOP_NETLIST),$(TOP_SDC))

$(MEND_TOP_BUILD)/placed.def: $(MEND_TOP_BUILD)/floorplan.def flow/top/place.tcl
	$(call layout_stage,top,place,$(MEND_TOP_BUILD),$(MEND_TOP_NETLIST),$(TOP_SDC))

$(MEND_TOP_BUILD)/cts.def: $(MEND_TOP_BUILD)/placed.def $(POWER_SLICE_VIEW_FILES) flow/top/cts.tcl flow/top/config.tcl $(FLOW_COMMON)
	$(call layout_stage,top,cts,$(MEND_TOP_BUILD),$(MEND_TOP_NETLIST),$(TOP_SDC),slow fast)

# The last repair round after routing takes the sign-off's 5% on-chip variation, since the
# pixel buffer's read paths cross the north band and lost 0.68 ns to it at sign-off without it
$(MEND_TOP_BUILD)/cts.def: export SLICE_PIN_BALANCE = 1
$(MEND_TOP_BUILD)/routed.def: export ROUTE_DERATE = 0.05
$(MEND_TOP_BUILD)/routed.def: export PORT_BUFFER_LOGIC = 1
$(MEND_TOP_BUILD)/routed.def: $(MEND_TOP_BUILD)/cts.def flow/top/route.tcl
	$(call layout_stage,top,route,$(MEND_TOP_BUILD),$(MEND_TOP_NETLIST),$(TOP_SDC),slow fast)

# The hold stage mends the scan outputs in shift on the routed database
$(MEND_TOP_BUILD)/final.def: $(MEND_TOP_BUILD)/routed.def flow/top/eco.tcl $(TOP_SHIFT_SDC)
	$(call layout_stage,top,eco,$(MEND_TOP_BUILD),$(MEND_TOP_NETLIST),$(TOP_SHIFT_SDC),slow fast)

$(MEND_SPARE_BUILD)/final.def: export SPARE_START = $(MEND_TOP_BUILD)/final.odb
$(MEND_SPARE_BUILD)/final.def: $(MEND_TOP_BUILD)/final.def flow/top/spares.tcl flow/top/config.tcl $(SPARE_COMMON)
	$(call layout_stage,top,spares,$(MEND_SPARE_BUILD),$(MEND_TOP_NETLIST),$(TOP_SDC),slow fast)

$(MEND_SPARE_BUILD)/final.gds: $(MEND_SPARE_BUILD)/final.def $(POWER_SPARE_BUILD)/final.gds $(POWER_SLICE_VIEWS)/hsr_slice.lef scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and release 1.5 slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(MEND_TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(POWER_SPARE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(MEND_SPARE_BUILD)/gds.log 2>&1 || { tail -n 20 $(MEND_SPARE_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(MEND_SPARE_BUILD)/gds.log

# Own checks of release 1.7
MEND_OUT ?= $(BUILD)/mend_checks

# The slice is release 1.5's, checked by fix-checks-slice as in release 1.6
.PHONY: mend-signoff-scripts mend-checks-top mend-check-floorplan-placed

# The top's checks are release 1.2's on the new top with the release 1.5 slices inside. The
# idle-power judge takes the top's own gates and the 27 of each slice.
MEND_RELEASE_GATES := 181
MEND_RELEASE_CEILING_MW := 141.1
MEND_CLOCK_GATES := 73

mend_eco_settings = ECO_LEVEL=hsr_top_mend ECO_RTL_COPY=$(MEND_COPY) ECO_LAYOUT=$(MEND_SPARE_BUILD) \
  ECO_SIGNOFF=$(SIGNOFF_OUT)/hsr_top_mend ECO_OUT=$(MEND_OUT)/top \
  ECO_SLICE_LAYOUT=$(POWER_SPARE_BUILD) ECO_SLICE_SIGNOFF=$(SIGNOFF_OUT)/hsr_slice_power \
  ECO_SLICE_VIEWS=$(POWER_SLICE_VIEWS) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) ECO_SPARE_USED= ECO_POWER_COPY=$(MEND_COPY) \
  POWER_GATES=$(MEND_RELEASE_GATES) POWER_CEILING_MW=$(MEND_RELEASE_CEILING_MW) TOP_CLOCK_GATES=$(MEND_CLOCK_GATES)

mend-checks-top:
	$(MAKE) eco-checks $(mend_eco_settings)

# Checks that read only the layout flow's files run beside the top's sign-off run, on eight
# threads, and flat timing, which reads the sign-off's own extraction, after it
MEND_EARLY_CHECKS := idle-power active-lead-routed phy-rails clock-report xcheck xcheck-routed scan-sim lane-checks \
  bus-exact equivalence

# Floorplan, scan and spare targets of the final top. A miss stands when tb/pending lists it
# under the key mend-floorplan-final with its figure, and a listed row under which nothing
# fails must be removed.
.PHONY: mend-floorplan-final
mend-floorplan-final:
	@listed=$$(grep -c '^mend-floorplan-final ' tb/pending || true); \
	if $(MAKE) --no-print-directory eco-check-floorplan $(mend_eco_settings); then \
	  if [ "$$listed" != 0 ]; then echo "mend-floorplan-final: the check passes, remove its row from tb/pending"; exit 1; fi; \
	elif [ "$$listed" != 0 ]; then \
	  echo "mend-floorplan-final: FAIL, listed in tb/pending:"; grep '^mend-floorplan-final ' tb/pending | cut -c 1-200; \
	else exit 1; fi

# Floorplan and scan targets of the placed top, before the tree
mend-check-floorplan-placed:
	@test -s $(MEND_TOP_BUILD)/placed.def || { echo "floorplan: $(MEND_TOP_BUILD)/placed.def is missing"; exit 1; }
	$(call CHECK_FLOORPLAN,top,$(MEND_TOP_BUILD)/placed.def)

mend-signoff-scripts: mend-checks-early mend-checks-late

.PHONY: mend-checks-early mend-checks-late
mend-checks-early:
	@failed=""; \
	$(MAKE) eco-checks $(mend_eco_settings) 'ECO_CHECKS=$(MEND_EARLY_CHECKS)' ECO_THREADS=8 || failed="$$failed eco-checks"; \
	$(MAKE) mend-floorplan-final || failed="$$failed mend-floorplan-final"; \
	$(MAKE) idle-power-judge-test POWER_JUDGE_RUN=$(MEND_OUT)/top/idle_power POWER_JUDGE_WORK=$(MEND_OUT)/power_judge \
	  POWER_GATES=$(MEND_RELEASE_GATES) POWER_CEILING_MW=$(MEND_RELEASE_CEILING_MW) || failed="$$failed idle-power-judge-test"; \
	$(MAKE) antenna-strict-top ANTENNA_THREADS=4 ANTENNA_TOP_GDS=$(MEND_SPARE_BUILD)/final.gds || failed="$$failed antenna-strict-top"; \
	$(MAKE) mend-unit || failed="$$failed mend-unit"; \
	$(MAKE) mend-unit-test || failed="$$failed mend-unit-test"; \
	$(MAKE) xcheck-wdata XCHECK_WDATA_BUILD=$(abspath $(MEND_OUT))/top/xcheck_wdata \
	  XCHECK_WDATA_TOP_NETLIST=$(MEND_SPARE_BUILD)/final.v XCHECK_WDATA_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v \
	  || failed="$$failed xcheck-wdata"; \
	if [ -n "$$failed" ]; then echo "mend-checks-early: FAILED:$$failed"; exit 1; fi; \
	echo "mend-checks-early: every check passed"

mend-checks-late:
	$(MAKE) eco-checks $(mend_eco_settings) ECO_CHECKS=flat-timing ECO_THREADS=8

# Unit benches on the release 1.7 copy. The chip bench's cases of the two mends must fail on
# release 1.6's copy, as those of release 1.6 must on release 1.5's (fix-unit-test).
MEND_UNIT_BUILD := $(abspath $(BUILD))/unit_mend
MEND_UNIT_BENCHES := chip regs_order
MEND_UNIT_CASES_chip := padded_cadence padded_sweep padded_extreme enable_restart disable_hold
MEND_UNIT_FAILING_BENCHES := chip

.PHONY: mend-unit mend-unit-test
mend-unit: mend-sources
	@for bench in $(MEND_UNIT_BENCHES); do \
	  RTL_ROOT=$(abspath $(MEND_COPY))/rtl BUILD_DIR=$(MEND_UNIT_BUILD)/$$bench tests/unit/$$bench/run.sh || exit 1; \
	done
	BUILD_DIR=$(MEND_UNIT_BUILD)/counters ECO_COPY=$(MEND_COPY) eco/unit/run.sh
	$(call metal_unit,$(MEND_COPY),release_1_7)
	$(call metal_x_unit,$(MEND_COPY),release_1_7)
	@echo "mend-unit: every bench passed on the release 1.7 sources"

mend-unit-test: fix-sources
	@mkdir -p $(MEND_UNIT_BUILD)
	@failed=""; for bench in $(MEND_UNIT_FAILING_BENCHES); do \
	  log=$(MEND_UNIT_BUILD)/release_1_6_$$bench.log; \
	  RTL_ROOT=$(abspath $(FIX_COPY))/rtl BUILD_DIR=$(MEND_UNIT_BUILD)/release_1_6/$$bench tests/unit/$$bench/run.sh \
	    $(MEND_UNIT_CASES_chip) > $$log 2>&1 || true; \
	done; \
	for entry in $(foreach bench,$(MEND_UNIT_FAILING_BENCHES),$(addprefix $(bench):,$(MEND_UNIT_CASES_$(bench)))); do \
	  bench=$${entry%%:*}; name=$${entry#*:}; log=$(MEND_UNIT_BUILD)/release_1_6_$$bench.log; \
	  if grep -Eq "^ *$$name +FAIL$$" $$log; then echo "mend-unit-test: $$bench $$name failed on release 1.6's sources as it should"; \
	  else echo "mend-unit-test: $$bench $$name did not fail on release 1.6's sources"; failed="$$failed $$name"; fi; \
	done; \
	$(MAKE) --no-print-directory fix-unit-test || failed="$$failed release_1_5"; \
	if [ -n "$$failed" ]; then echo "mend-unit-test: FAILED:$$failed"; exit 1; fi; \
	echo "mend-unit-test: every case failed on the previous release's sources"

# Continuous integration of release 1.7

# Function checks of both levels. The locked testbench reads its cases from release 1.2's copy.
# The slice's mutant verdict varies between runs of the same inputs (tb/pending), so its mutant
# check runs in make signoff alone; the slice is release 1.5's, unchanged.
.PHONY: ci-mend-checks ci-mend ci-mend-slice ci-mend-top equiv-mend-final
ci-mend-checks: eco-sources power-sources mend-sources
	signoff run signoff/hsr_slice_power.toml -j 8 --only lock,design,bench,coverage --out $(CI_OUT)/hsr_slice_power
	signoff run signoff/hsr_top_mend.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hsr_top_mend

# Equivalence of both levels' routed netlists with their RTL
hsr_top_mend_LAYOUT = $(MEND_SPARE_BUILD)

equiv-mend-final:
	$(call layout_equivalence,hsr_slice_power,final)
	$(call layout_equivalence,hsr_top_mend,final)

# The flow's checks on the placed and routed layouts, then the own checks and their bad inputs
ci-mend:
	$(MAKE) released-md5 released-md5-test
	$(MAKE) check-floorplan-test check-floorplan-slice mend-check-floorplan-placed
	signoff run signoff/hsr_slice_power.toml -j 4 --early $(POWER_SLICE_BUILD)/placed.def --out $(CI_OUT)/hsr_slice_power.early
	signoff run signoff/hsr_top_mend.toml -j 8 --early $(MEND_TOP_BUILD)/placed.def --out $(CI_OUT)/hsr_top_mend.early
	$(MAKE) equiv-mend-final
	$(MAKE) -j 2 ci-mend-slice ci-mend-top

mend_spare_settings = SPARE_SLICE_LAYOUT=$(POWER_SPARE_BUILD) SPARE_TOP_LAYOUT=$(MEND_SPARE_BUILD)

ci-mend-slice:
	$(MAKE) power-check-floorplan-slice
	$(MAKE) power-divider power-divider-test
	$(MAKE) slice-ports slice-ports-test
	$(MAKE) power-lockstep power-lockstep-test
	$(MAKE) mutant-proofs
	$(MAKE) unit unit-test

# The register block's response flags clear at the sampled reset from release 1.6 on, so the
# four-state self-test unresets the stream FIFO's count, which reaches m_axis_tvalid within cycles
ci-mend-top:
	$(MAKE) mend-floorplan-final
	$(MAKE) spare-distance-test spare-s1-test spare-place-test $(mend_spare_settings)
	$(MAKE) eco-check-phy-rails $(mend_eco_settings)
	$(MAKE) phy-rails-test PHY_RAILS_DEF=$(MEND_SPARE_BUILD)/final.def
	$(MAKE) eco-check-clock-report $(mend_eco_settings)
	$(MAKE) clock-report-top-test TOP_BUILD=$(MEND_TOP_BUILD) TOP_CLOCK_DEF=$(MEND_SPARE_BUILD)/final.def \
	  TOP_LAYOUT_SLICE_VIEWS=$(POWER_SLICE_VIEWS) TOP_CLOCK_GATES=$(MEND_CLOCK_GATES)
	$(MAKE) eco-check-xcheck eco-check-xcheck-routed $(mend_eco_settings)
	$(MAKE) xcheck-wdata XCHECK_WDATA_BUILD=$(abspath $(MEND_OUT))/top/xcheck_wdata \
	  XCHECK_WDATA_TOP_NETLIST=$(MEND_SPARE_BUILD)/final.v XCHECK_WDATA_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) xcheck-routed-selftest XCHECK_BUILD=$(abspath $(MEND_OUT))/top/xcheck_routed XCHECK_THREADS=4 \
	  'XCHECK_BAD_TOP_FLOP=u_core.u_merge.u_axis_fifo.used[0]' XCHECK_BAD_TOP_OUTPUT=m_axis_tvalid 'XCHECK_BAD_TOP_CYCLES=[0-9]+' \
	  'XCHECK_RTL=$(hsr_top_mend_RTL)' 'XCHECK_TOP_RTL=$(filter-out $(MEND_COPY)/rtl/slice/%,$(hsr_top_mend_RTL))' \
	  XCHECK_TOP_NETLIST=$(MEND_SPARE_BUILD)/final.v XCHECK_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) eco-check-scan-sim $(mend_eco_settings)
	$(MAKE) scan-sim-test SCAN_WORK=$(abspath $(MEND_OUT))/top/scan_sim SCAN_THREADS=4 \
	  SCAN_TOP_NETLIST=$(MEND_SPARE_BUILD)/final.v SCAN_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) eco-check-lane-checks $(mend_eco_settings)
	$(MAKE) lane-checks-test GATES_BUILD=$(abspath $(MEND_OUT))/top/lane_checks
	$(MAKE) active-lead 'GATES_RTL=$(hsr_top_mend_RTL)' GATES_BUILD=$(abspath $(MEND_OUT))/top/gates
	$(MAKE) eco-check-bus-exact $(mend_eco_settings)
	$(MAKE) active-lead-test bus-exact-test

# Picture of the routed release 1.7 top, with the pixel buffer and the register block marked
.PHONY: pictures-mend
pictures-mend: doc/images/hsr_top_mend.png

doc/images/hsr_top_mend.png: $(MEND_SPARE_BUILD)/final.def scripts/picture_buffer.tcl
	@mkdir -p doc/images $(MEND_SPARE_BUILD)/picture
	DEF=$< IMAGE=$(MEND_SPARE_BUILD)/buffer_full.png OUT=$(MEND_SPARE_BUILD)/picture SLICE_VIEWS=$(POWER_SLICE_VIEWS) \
	  THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_buffer.tcl > $(MEND_SPARE_BUILD)/picture.log 2>&1
	@grep "^picture: " $(MEND_SPARE_BUILD)/picture.log
	convert $(MEND_SPARE_BUILD)/buffer_full.png -resize 900x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# Pins that the final top's delay and hold cells end on, by kind and region
.PHONY: hold-cells-mend
hold-cells-mend: $(MEND_SPARE_BUILD)/final.def
	ODB=$(MEND_SPARE_BUILD)/final.odb $(LAYOUT) scripts/hold_cell_pins.tcl > $(MEND_SPARE_BUILD)/hold_cells.log 2>&1 \
	  || { tail -n 20 $(MEND_SPARE_BUILD)/hold_cells.log; exit 1; }
	@grep "^hold cells: " $(MEND_SPARE_BUILD)/hold_cells.log
