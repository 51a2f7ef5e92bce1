# Release 1.6: the top's six fault mends, laid out again around release 1.5's slices

# Release 1.5's patches and the mends, in a copy of their own
FIX_COPY := $(BUILD)/eco_1_6
FIX_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/release_1_6/*.patch))
FIX_INPUTS := $(POWER_INPUTS) $(filter-out $(POWER_PATCHES),$(FIX_PATCHES))

.PHONY: fix-sources
fix-sources: $(FIX_COPY)/design.json

$(FIX_COPY)/design.json: $(FIX_INPUTS) scripts/eco_sources.sh
	scripts/eco_sources.sh $(FIX_COPY) $(FIX_PATCHES)
	@touch $@

# Synthesis of the release 1.6 top, with the slice a black box timed, as in every release, by the
# placed slice's view, whose clock is still ideal like the top's
FIX_TOP_BUILD := $(BUILD)/hsr_top_fix
hsr_top_fix_TOP := hsr_top
hsr_top_fix_RTL := $(patsubst rtl/%,$(FIX_COPY)/rtl/%,$(hsr_top_RTL))
hsr_top_fix_SDC := $(hsr_top_SDC)
hsr_top_fix_LIBS := $(hsr_top_LIBS)
hsr_top_fix_LEFS := $(hsr_top_LEFS)
hsr_top_fix_BLACKBOXES := $(hsr_top_BLACKBOXES)
hsr_top_fix_RESETS := $(hsr_top_RESETS)

.PHONY: synth-top-fix lint-fix
synth-top-fix: $(FIX_TOP_BUILD)/synth.v

# The copy keeps the dates of files whose content did not change
$(hsr_top_fix_RTL): $(FIX_COPY)/design.json ;

$(FIX_TOP_BUILD)/synth.v: $(hsr_top_fix_RTL) $(hsr_top_fix_SDC) $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top_fix)

lint-fix: fix-sources
	$(call lint_rtl,hsr_top,$(filter-out $(FIX_COPY)/rtl/phy/%,$(call design_files,$(FIX_COPY)/design.json)))

# Layout of the release 1.6 top: release 1.1's floorplan, placement, tree, routing and hold
# stages on the new netlist, then release 1.3's spare stage. Floorplan and placement time the
# slices by the placed slice's views, as release 1.1 did, and the stages from the tree on by
# release 1.5's routed views.
FIX_TOP_NETLIST := $(FIX_TOP_BUILD)/synth.v
FIX_SPARE_BUILD := $(FIX_TOP_BUILD)/spares
FIX_TOP_LEFS = $(POWER_TOP_LEFS)
FIX_TOP_DEFS := $(addprefix $(FIX_TOP_BUILD)/,floorplan.def placed.def cts.def routed.def final.def) $(FIX_SPARE_BUILD)/final.def

.PHONY: floorplan-top-fix place-top-fix cts-top-fix route-top-fix top-fix gds-top-fix layout-top-fix
floorplan-top-fix: $(FIX_TOP_BUILD)/floorplan.def
place-top-fix: $(FIX_TOP_BUILD)/placed.def
cts-top-fix: $(FIX_TOP_BUILD)/cts.def
route-top-fix: $(FIX_TOP_BUILD)/final.def
top-fix: $(FIX_SPARE_BUILD)/final.def
gds-top-fix: $(FIX_SPARE_BUILD)/final.gds
layout-top-fix: top-fix gds-top-fix

$(filter-out %/floorplan.def %/placed.def,$(FIX_TOP_DEFS)): private SLICE_VIEWS = $(POWER_SLICE_VIEWS)

$(FIX_TOP_BUILD)/floorplan.def: $(FIX_TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEW_FILES) flow/top/config.tcl flow/top/floorplan.tcl \
    flow/top/pins.tcl flow/top/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,top,floorplan,$(FIX_TOP_BUILD),$(FIX_TOP_NETLIST),$(TOP_SDC))

$(FIX_TOP_BUILD)/placed.def: $(FIX_TOP_BUILD)/floorplan.def flow/top/place.tcl
	$(call layout_stage,top,place,$(FIX_TOP_BUILD),$(FIX_TOP_NETLIST),$(TOP_SDC))

$(FIX_TOP_BUILD)/cts.def: $(FIX_TOP_BUILD)/placed.def $(POWER_SLICE_VIEW_FILES) flow/top/cts.tcl flow/top/config.tcl $(FLOW_COMMON)
	$(call layout_stage,top,cts,$(FIX_TOP_BUILD),$(FIX_TOP_NETLIST),$(TOP_SDC),slow fast)

# The last repair round after routing takes the sign-off's 5% on-chip variation, since the
# pixel buffer's read paths cross the north band and lost 0.68 ns to it at sign-off without it
$(FIX_TOP_BUILD)/routed.def: export ROUTE_DERATE = 0.05
$(FIX_TOP_BUILD)/routed.def: $(FIX_TOP_BUILD)/cts.def flow/top/route.tcl
	$(call layout_stage,top,route,$(FIX_TOP_BUILD),$(FIX_TOP_NETLIST),$(TOP_SDC),slow fast)

# The hold stage mends the scan outputs in shift on the routed database
$(FIX_TOP_BUILD)/final.def: $(FIX_TOP_BUILD)/routed.def flow/top/eco.tcl $(TOP_SHIFT_SDC)
	$(call layout_stage,top,eco,$(FIX_TOP_BUILD),$(FIX_TOP_NETLIST),$(TOP_SHIFT_SDC),slow fast)

$(FIX_SPARE_BUILD)/final.def: export SPARE_START = $(FIX_TOP_BUILD)/final.odb
$(FIX_SPARE_BUILD)/final.def: $(FIX_TOP_BUILD)/final.def flow/top/spares.tcl flow/top/config.tcl $(SPARE_COMMON)
	$(call layout_stage,top,spares,$(FIX_SPARE_BUILD),$(FIX_TOP_NETLIST),$(TOP_SDC),slow fast)

$(FIX_SPARE_BUILD)/final.gds: $(FIX_SPARE_BUILD)/final.def $(POWER_SPARE_BUILD)/final.gds $(POWER_SLICE_VIEWS)/hsr_slice.lef scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and release 1.5 slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(FIX_TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(POWER_SPARE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(FIX_SPARE_BUILD)/gds.log 2>&1 || { tail -n 20 $(FIX_SPARE_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(FIX_SPARE_BUILD)/gds.log

# Own checks of release 1.6
FIX_OUT ?= $(BUILD)/fix_checks

# The slice is release 1.5's, checked as release 1.5 checked it, beside the top's sign-off run
.PHONY: fix-signoff-scripts fix-checks-slice fix-checks-top fix-check-floorplan-placed

fix-checks-slice: power-check-floorplan-slice power-check-clock-slice power-lef
	$(MAKE) power-divider slice-ports power-lockstep
	$(MAKE) antenna-strict-slice ANTENNA_THREADS=4

# The top's checks are release 1.2's on the new top with the release 1.5 slices inside. The
# idle-power judge takes the top's own gates and the 27 of each slice.
FIX_RELEASE_GATES := 181
FIX_RELEASE_CEILING_MW := 141.1
FIX_CLOCK_GATES := 73

fix_eco_settings = ECO_LEVEL=hsr_top_fix ECO_RTL_COPY=$(FIX_COPY) ECO_LAYOUT=$(FIX_SPARE_BUILD) \
  ECO_SIGNOFF=$(SIGNOFF_OUT)/hsr_top_fix ECO_OUT=$(FIX_OUT)/top \
  ECO_SLICE_LAYOUT=$(POWER_SPARE_BUILD) ECO_SLICE_SIGNOFF=$(SIGNOFF_OUT)/hsr_slice_power \
  ECO_SLICE_VIEWS=$(POWER_SLICE_VIEWS) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) ECO_SPARE_USED= ECO_POWER_COPY=$(FIX_COPY) \
  POWER_GATES=$(FIX_RELEASE_GATES) POWER_CEILING_MW=$(FIX_RELEASE_CEILING_MW) TOP_CLOCK_GATES=$(FIX_CLOCK_GATES)

fix-checks-top:
	$(MAKE) eco-checks $(fix_eco_settings)

# Checks that read only the layout flow's files run beside the top's sign-off run, on eight
# threads, and flat timing, which reads the sign-off's own extraction, after it
FIX_EARLY_CHECKS := idle-power active-lead-routed phy-rails clock-report xcheck xcheck-routed scan-sim lane-checks \
  bus-exact equivalence

# Floorplan, scan and spare targets of the final top. A miss stands when tb/pending lists it
# under the key fix-floorplan-final with its figure, and a listed row under which nothing
# fails must be removed.
.PHONY: fix-floorplan-final
fix-floorplan-final:
	@listed=$$(grep -c '^fix-floorplan-final ' tb/pending || true); \
	if $(MAKE) --no-print-directory eco-check-floorplan $(fix_eco_settings); then \
	  if [ "$$listed" != 0 ]; then echo "fix-floorplan-final: the check passes, remove its row from tb/pending"; exit 1; fi; \
	elif [ "$$listed" != 0 ]; then \
	  echo "fix-floorplan-final: FAIL, listed in tb/pending:"; grep '^fix-floorplan-final ' tb/pending | cut -c 1-200; \
	else exit 1; fi

# Floorplan and scan targets of the placed top, before the tree
fix-check-floorplan-placed:
	@test -s $(FIX_TOP_BUILD)/placed.def || { echo "floorplan: $(FIX_TOP_BUILD)/placed.def is missing"; exit 1; }
	$(call CHECK_FLOORPLAN,top,$(FIX_TOP_BUILD)/placed.def)

fix-signoff-scripts: fix-checks-early fix-checks-late

.PHONY: fix-checks-early fix-checks-late
fix-checks-early:
	@failed=""; \
	$(MAKE) eco-checks $(fix_eco_settings) 'ECO_CHECKS=$(FIX_EARLY_CHECKS)' ECO_THREADS=8 || failed="$$failed eco-checks"; \
	$(MAKE) fix-floorplan-final || failed="$$failed fix-floorplan-final"; \
	$(MAKE) idle-power-judge-test POWER_JUDGE_RUN=$(FIX_OUT)/top/idle_power POWER_JUDGE_WORK=$(FIX_OUT)/power_judge \
	  POWER_GATES=$(FIX_RELEASE_GATES) POWER_CEILING_MW=$(FIX_RELEASE_CEILING_MW) || failed="$$failed idle-power-judge-test"; \
	$(MAKE) antenna-strict-top ANTENNA_THREADS=4 || failed="$$failed antenna-strict-top"; \
	$(MAKE) fix-unit || failed="$$failed fix-unit"; \
	$(MAKE) fix-unit-test || failed="$$failed fix-unit-test"; \
	$(MAKE) xcheck-wdata XCHECK_WDATA_BUILD=$(abspath $(FIX_OUT))/top/xcheck_wdata \
	  XCHECK_WDATA_TOP_NETLIST=$(FIX_SPARE_BUILD)/final.v XCHECK_WDATA_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v \
	  || failed="$$failed xcheck-wdata"; \
	if [ -n "$$failed" ]; then echo "fix-checks-early: FAILED:$$failed"; exit 1; fi; \
	echo "fix-checks-early: every check passed"

fix-checks-late:
	$(MAKE) eco-checks $(fix_eco_settings) ECO_CHECKS=flat-timing ECO_THREADS=8

# Unit benches of the six mends, on the release 1.6 copy, and on release 1.5's copy, where
# every case of each fault must fail
FIX_UNIT_BUILD := $(abspath $(BUILD))/unit_fix
FIX_UNIT_BENCHES := chip regs_order
FIX_UNIT_CASES_chip := long_blank reenable line_gap drain_edge short_line gap_blank held_valid rewrite_enable
FIX_UNIT_CASES_regs_order := reset_race read_order_irq_enable read_order_column_table core_reset_meets_table_access \
  register_reset_meets_table_access

.PHONY: fix-unit fix-unit-test
fix-unit: fix-sources
	RTL_ROOT=$(abspath $(FIX_COPY))/rtl BUILD_DIR=$(FIX_UNIT_BUILD)/chip tests/unit/chip/run.sh $(FIX_UNIT_CASES_chip)
	RTL_ROOT=$(abspath $(FIX_COPY))/rtl BUILD_DIR=$(FIX_UNIT_BUILD)/regs_order tests/unit/regs_order/run.sh
	BUILD_DIR=$(FIX_UNIT_BUILD)/counters ECO_COPY=$(FIX_COPY) eco/unit/run.sh
	$(call metal_unit,$(FIX_COPY),release_1_6)
	$(call metal_x_unit,$(FIX_COPY),release_1_6)
	@echo "fix-unit: every bench passed on the release 1.6 sources"

fix-unit-test: power-sources
	@mkdir -p $(FIX_UNIT_BUILD)
	@failed=""; for bench in $(FIX_UNIT_BENCHES); do \
	  log=$(FIX_UNIT_BUILD)/release_1_5_$$bench.log; \
	  RTL_ROOT=$(abspath $(POWER_COPY))/rtl BUILD_DIR=$(FIX_UNIT_BUILD)/release_1_5/$$bench tests/unit/$$bench/run.sh > $$log 2>&1 || true; \
	done; \
	for entry in $(foreach bench,$(FIX_UNIT_BENCHES),$(addprefix $(bench):,$(FIX_UNIT_CASES_$(bench)))); do \
	  bench=$${entry%%:*}; name=$${entry#*:}; log=$(FIX_UNIT_BUILD)/release_1_5_$$bench.log; \
	  if grep -Eq "^ *$$name +FAIL$$" $$log; then echo "fix-unit-test: $$bench $$name failed on release 1.5's sources as it should"; \
	  else echo "fix-unit-test: $$bench $$name did not fail on release 1.5's sources"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fix-unit-test: FAILED:$$failed"; exit 1; fi; \
	echo "fix-unit-test: every case failed on release 1.5's sources"

# Continuous integration of release 1.6

# Function checks of both levels. The locked testbench reads its cases from release 1.2's copy.
# The slice's mutant verdict varies between runs of the same inputs (tb/pending), so its mutant
# check runs in make signoff alone; the slice is release 1.5's, unchanged.
.PHONY: ci-fix-checks ci-fix ci-fix-slice ci-fix-top equiv-fix-final
ci-fix-checks: eco-sources power-sources fix-sources
	signoff run signoff/hsr_slice_power.toml -j 8 --only lock,design,bench,coverage --out $(CI_OUT)/hsr_slice_power
	signoff run signoff/hsr_top_fix.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hsr_top_fix

# Equivalence of both levels' routed netlists with their RTL
hsr_slice_power_LAYOUT = $(POWER_SPARE_BUILD)
hsr_top_fix_LAYOUT = $(FIX_SPARE_BUILD)

equiv-fix-final:
	$(call layout_equivalence,hsr_slice_power,final)
	$(call layout_equivalence,hsr_top_fix,final)

# The flow's checks on the placed and routed layouts, then the own checks and their bad inputs
ci-fix:
	$(MAKE) released-md5 released-md5-test
	$(MAKE) check-floorplan-test check-floorplan-slice fix-check-floorplan-placed
	signoff run signoff/hsr_slice_power.toml -j 4 --early $(POWER_SLICE_BUILD)/placed.def --out $(CI_OUT)/hsr_slice_power.early
	signoff run signoff/hsr_top_fix.toml -j 8 --early $(FIX_TOP_BUILD)/placed.def --out $(CI_OUT)/hsr_top_fix.early
	$(MAKE) equiv-fix-final
	$(MAKE) -j 2 ci-fix-slice ci-fix-top

fix_spare_settings = SPARE_SLICE_LAYOUT=$(POWER_SPARE_BUILD) SPARE_TOP_LAYOUT=$(FIX_SPARE_BUILD)

ci-fix-slice:
	$(MAKE) power-check-floorplan-slice
	$(MAKE) power-divider power-divider-test
	$(MAKE) slice-ports slice-ports-test
	$(MAKE) power-lockstep power-lockstep-test
	$(MAKE) mutant-proofs
	$(MAKE) unit unit-test

# The register block's response flags clear at the sampled reset from release 1.6 on, so the
# four-state self-test unresets the stream FIFO's count, which reaches m_axis_tvalid within cycles
ci-fix-top:
	$(MAKE) fix-floorplan-final
	$(MAKE) spare-distance-test spare-s1-test spare-place-test $(fix_spare_settings)
	$(MAKE) eco-check-phy-rails $(fix_eco_settings)
	$(MAKE) phy-rails-test PHY_RAILS_DEF=$(FIX_SPARE_BUILD)/final.def
	$(MAKE) eco-check-clock-report $(fix_eco_settings)
	$(MAKE) clock-report-top-test TOP_BUILD=$(FIX_TOP_BUILD) TOP_CLOCK_DEF=$(FIX_SPARE_BUILD)/final.def \
	  TOP_LAYOUT_SLICE_VIEWS=$(POWER_SLICE_VIEWS) TOP_CLOCK_GATES=$(FIX_CLOCK_GATES)
	$(MAKE) eco-check-xcheck eco-check-xcheck-routed $(fix_eco_settings)
	$(MAKE) xcheck-wdata XCHECK_WDATA_BUILD=$(abspath $(FIX_OUT))/top/xcheck_wdata \
	  XCHECK_WDATA_TOP_NETLIST=$(FIX_SPARE_BUILD)/final.v XCHECK_WDATA_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) xcheck-routed-selftest XCHECK_BUILD=$(abspath $(FIX_OUT))/top/xcheck_routed XCHECK_THREADS=4 \
	  'XCHECK_BAD_TOP_FLOP=u_core.u_merge.u_axis_fifo.used[0]' XCHECK_BAD_TOP_OUTPUT=m_axis_tvalid 'XCHECK_BAD_TOP_CYCLES=[0-9]+' \
	  'XCHECK_RTL=$(hsr_top_fix_RTL)' 'XCHECK_TOP_RTL=$(filter-out $(FIX_COPY)/rtl/slice/%,$(hsr_top_fix_RTL))' \
	  XCHECK_TOP_NETLIST=$(FIX_SPARE_BUILD)/final.v XCHECK_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) eco-check-scan-sim $(fix_eco_settings)
	$(MAKE) scan-sim-test SCAN_WORK=$(abspath $(FIX_OUT))/top/scan_sim SCAN_THREADS=4 \
	  SCAN_TOP_NETLIST=$(FIX_SPARE_BUILD)/final.v SCAN_SLICE_NETLIST=$(POWER_SPARE_BUILD)/final.v
	$(MAKE) eco-check-lane-checks $(fix_eco_settings)
	$(MAKE) lane-checks-test GATES_BUILD=$(abspath $(FIX_OUT))/top/lane_checks
	$(MAKE) active-lead 'GATES_RTL=$(hsr_top_fix_RTL)' GATES_BUILD=$(abspath $(FIX_OUT))/top/gates
	$(MAKE) eco-check-bus-exact $(fix_eco_settings)
	$(MAKE) active-lead-test bus-exact-test

# Picture of the routed release 1.6 top, with the pixel buffer and the register block marked
.PHONY: pictures-fix
pictures-fix: doc/images/hsr_top_fix.png

doc/images/hsr_top_fix.png: $(FIX_SPARE_BUILD)/final.def scripts/picture_buffer.tcl
	@mkdir -p doc/images $(FIX_SPARE_BUILD)/picture
	DEF=$< IMAGE=$(FIX_SPARE_BUILD)/buffer_full.png OUT=$(FIX_SPARE_BUILD)/picture SLICE_VIEWS=$(POWER_SLICE_VIEWS) \
	  THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_buffer.tcl > $(FIX_SPARE_BUILD)/picture.log 2>&1
	@grep "^picture: " $(FIX_SPARE_BUILD)/picture.log
	convert $(FIX_SPARE_BUILD)/buffer_full.png -resize 900x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"
