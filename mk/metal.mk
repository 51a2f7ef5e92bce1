# Release 1.4: metal-only fix of the write-data reset

# Release 1.2's patches and the fix, in a copy of their own. Release 1.2's list and
# copy stay as they are, so the fix lives below eco/release_1_4/.
METAL_COPY := $(BUILD)/eco_1_4
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/release_1_4/*.patch))
METAL_INPUTS := $(ECO_INPUTS) $(filter-out $(ECO_PATCHES),$(METAL_PATCHES))

.PHONY: metal-sources
metal-sources: $(METAL_COPY)/design.json

$(METAL_COPY)/design.json: $(METAL_INPUTS) scripts/eco_sources.sh
	scripts/eco_sources.sh $(METAL_COPY) $(METAL_PATCHES)

# Synthesis of the release 1.4 top, with release 1.1's settings. Equivalence of the metal-only
# top is proved against this netlist.
METAL_BUILD := $(BUILD)/hsr_top_metal
hsr_top_metal_TOP := hsr_top
hsr_top_metal_RTL := $(patsubst rtl/%,$(METAL_COPY)/rtl/%,$(hsr_top_RTL))
hsr_top_metal_SDC := $(hsr_top_SDC)
hsr_top_metal_LIBS := $(hsr_top_LIBS)
hsr_top_metal_LEFS := $(hsr_top_LEFS)
hsr_top_metal_BLACKBOXES := $(hsr_top_BLACKBOXES)
hsr_top_metal_RESETS := $(hsr_top_RESETS)

.PHONY: synth-metal
synth-metal: $(METAL_BUILD)/synth.v

$(METAL_BUILD)/synth.v: $(METAL_COPY)/design.json $(hsr_top_metal_SDC) $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top_metal)

# Register reset in the cycle after a FRAME_COUNT write, on the release 1.4 copy and,
# where it must fail, on release 1.2's
METAL_UNIT_BUILD := $(abspath $(BUILD))/metal_unit
METAL_UNIT_BENCH := tb_regs_reset_load
METAL_UNIT_MISS := FAIL: 4 errors

# $(call metal_unit,COPY,FOLDER,OPTIONS)
metal_unit = BUILD_DIR=$(METAL_UNIT_BUILD)/$(2) \
  SIMULATE='$(strip $(call simulate,$(METAL_UNIT_BUILD)/$(2)/files.f,$(METAL_UNIT_BENCH),1))' \
  eco/release_1_4/unit/run.sh $(3) $(1)

.PHONY: unit-metal unit-metal-test
unit-metal: metal-sources
	$(call metal_unit,$(METAL_COPY),release_1_4)

unit-metal-test: eco-sources
	$(call metal_unit,$(ECO_COPY),release_1_2,--expect-miss '$(METAL_UNIT_MISS)')

# Metal-only stage on release 1.3's final top, timed with the spare slice's views. Make reads
# this file ahead of mk/spares.mk, so the spare layouts' folders are named here again.
METAL_START_TOP := $(BUILD)/hsr_top_spares
METAL_START_SLICE := $(BUILD)/hsr_slice_spares
METAL_COMMON := flow/common/setup.tcl flow/common/views.tcl

.PHONY: metal-top gds-metal
metal-top: $(METAL_BUILD)/final.def
gds-metal: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/final.def: private SLICE_VIEWS = $(SPARE_SLICE_VIEWS)
$(METAL_BUILD)/final.def: export METAL_START = $(METAL_START_TOP)/final.odb
$(METAL_BUILD)/final.def: $(METAL_START_TOP)/final.def flow/top/metal.tcl flow/top/config.tcl $(METAL_COMMON)
	$(call layout_stage,top,metal,$(METAL_BUILD),$(ECO_BUILD)/synth.v,$(TOP_SDC),slow fast)
	@grep -E "^metal(_start)?: " $(METAL_BUILD)/metal.log

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def $(METAL_START_SLICE)/final.gds scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and spare slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(SPARE_TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(METAL_START_SLICE)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(METAL_BUILD)/gds.log 2>&1 || { tail -n 20 $(METAL_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(METAL_BUILD)/gds.log

# Layers whose wiring changed against release 1.3's top. The check reads the layouts as they
# are and never rebuilds them.
METAL_LAYERS := Metal1 Metal2 Metal3 Via1 Via2

# $(call metal_layers,ALLOWED,REPORT)
metal_layers = python3 scripts/layer_changes.py $(METAL_START_TOP)/final.def $(METAL_BUILD)/final.def \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --allow $(1) --report $(2)

.PHONY: metal-layers metal-layers-test
metal-layers:
	$(call metal_layers,$(METAL_LAYERS),$(METAL_BUILD)/reports/layer_changes.txt)

# The check must fail when Metal3, which the fix changes, is left out of the allowed layers
metal-layers-test:
	@status=0; $(call metal_layers,$(filter-out Metal3,$(METAL_LAYERS)),$(METAL_BUILD)/reports/layer_changes_test.txt) \
	  > $(METAL_BUILD)/layer_changes_test.log 2>&1 || status=$$?; tail -n 2 $(METAL_BUILD)/layer_changes_test.log; \
	if [ $$status -eq 1 ] && grep -q "^layer_changes: FAIL, Metal3 changed" $(METAL_BUILD)/layer_changes_test.log; then \
	  echo "metal-layers-test: a change on Metal3 rejected as it should be"; \
	else echo "metal-layers-test: a change on Metal3 was not rejected (exit $$status)"; exit 1; fi

# Own checks on the metal-only top
METAL_OUT ?= $(BUILD)/metal_checks
METAL_TIES := spare_t21_free_hi_0 spare_t21_free_hi_1 spare_t22_free_hi_0 spare_t22_free_hi_1

# Recovery and removal on the reset branches and the FRAME_COUNT load path, before and after
# the fix, one session for each corner and layout
# $(call metal_timing,LABEL,DEF,CORNER)
metal_timing = mkdir -p $(METAL_OUT)/timing; status=0; \
  DEF=$(2) OUT=$(METAL_OUT)/timing SDC=$(TOP_SDC) SLICE_VIEWS=$(SPARE_SLICE_VIEWS) THREADS=2 CORNER=$(3) LABEL=$(1) \
  BRANCH_LIST=$(METAL_OUT)/timing/branches.txt $(LAYOUT) scripts/metal_timing.tcl > $(METAL_OUT)/timing/$(1)_$(3).log 2>&1 || status=$$?; \
  grep "^metal_timing: " $(METAL_OUT)/timing/$(1)_$(3).log || true; \
  test $$status -eq 0 && test "$$(grep -c '^metal_timing: PASS' $(METAL_OUT)/timing/$(1)_$(3).log)" -eq 1

.PHONY: metal-timing
metal-timing:
	@test -f $(METAL_START_TOP)/final.def -a -f $(METAL_BUILD)/final.def || { echo "metal_timing: a layout is missing"; exit 1; }
	@$(call metal_timing,before,$(METAL_START_TOP)/final.def,slow)
	@$(call metal_timing,after,$(METAL_BUILD)/final.def,slow)
	@$(call metal_timing,before,$(METAL_START_TOP)/final.def,fast)
	@$(call metal_timing,after,$(METAL_BUILD)/final.def,fast)

# The check must fail when it takes release 1.3's top for the fixed one: the write-data reset
# pins are then on their branches and still timed
.PHONY: metal-timing-test
metal-timing-test:
	@mkdir -p $(METAL_OUT)/timing_test
	@if $(MAKE) --no-print-directory metal-timing-bad METAL_OUT=$(METAL_OUT)/timing_test > $(METAL_OUT)/timing_test/run.log 2>&1; then \
	  echo "metal-timing-test: release 1.3's top passed as the fixed one"; exit 1; fi; \
	grep -m 2 "^metal_timing: FAIL" $(METAL_OUT)/timing_test/run.log; \
	if grep -q "reset pin is not on a spare tie-high cell" $(METAL_OUT)/timing_test/run.log; then \
	  echo "metal-timing-test: release 1.3's top rejected as it should be"; \
	else echo "metal-timing-test: the check failed for another reason"; exit 1; fi

.PHONY: metal-timing-bad
metal-timing-bad:
	@$(call metal_timing,before,$(METAL_START_TOP)/final.def,slow)
	@$(call metal_timing,after,$(METAL_START_TOP)/final.def,slow)

# No cell added, removed, moved or resized against release 1.3's top, fill included
.PHONY: metal-changes
metal-changes:
	python3 scripts/def_changes.py $(METAL_START_TOP)/final.def $(METAL_BUILD)/final.def --added 0

# Release 1.3's own checks on the metal-only top, with the release 1.4 RTL, the spare slice
# inside, and the four tie cells that the fix uses
.PHONY: metal-checks-top metal-signoff-scripts
metal-checks-top:
	$(MAKE) eco-checks ECO_LEVEL=hsr_top_metal ECO_RTL_COPY=$(METAL_COPY) ECO_LAYOUT=$(METAL_BUILD) \
	  ECO_SIGNOFF=$(SIGNOFF_OUT)/hsr_top_metal ECO_OUT=$(METAL_OUT)/top \
	  ECO_SLICE_LAYOUT=$(METAL_START_SLICE) ECO_SLICE_SIGNOFF=$(SIGNOFF_OUT)/hsr_slice_spares \
	  ECO_SLICE_VIEWS=$(SPARE_SLICE_VIEWS) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) ECO_SPARE_USED="$(METAL_TIES)"

metal-signoff-scripts:
	@failed=""; \
	$(MAKE) metal-changes || failed="$$failed metal-changes"; \
	$(MAKE) metal-layers || failed="$$failed metal-layers"; \
	$(MAKE) metal-timing || failed="$$failed metal-timing"; \
	$(MAKE) unit-metal || failed="$$failed unit-metal"; \
	$(MAKE) metal-checks-top || failed="$$failed metal-checks-top"; \
	if [ -n "$$failed" ]; then echo "metal-signoff-scripts: FAILED:$$failed"; exit 1; fi; \
	echo "metal-signoff-scripts: every check passed"

# Picture of the register block with the rewired flops, the tie cells and the changed nets
.PHONY: pictures-metal
pictures-metal: doc/images/hsr_top_metal_registers.png

doc/images/hsr_top_metal_registers.png: $(METAL_BUILD)/final.def scripts/picture_metal.tcl
	@mkdir -p doc/images
	@test -s $(METAL_OUT)/timing/branches.txt || { echo "pictures: run make metal-timing first for the branch list"; exit 1; }
	DEF=$< IMAGE=$(METAL_BUILD)/registers.png OUT=$(METAL_BUILD)/picture TIES="$(METAL_TIES)" \
	  BRANCHES="$$(cat $(METAL_OUT)/timing/branches.txt)" SLICE_VIEWS=$(SPARE_SLICE_VIEWS) THREADS=2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_metal.tcl > $(METAL_BUILD)/picture.log 2>&1
	convert $(METAL_BUILD)/registers.png -resize 900x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

# The floorplan check of the metal-only top, and the same check without the list of the spares
# that the fix uses, where it must fail on their four connected outputs
.PHONY: metal-check-floorplan metal-floorplan-test metal-check-equivalence ci-metal
metal-check-floorplan:
	$(MAKE) eco-check-floorplan ECO_LAYOUT=$(METAL_BUILD) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) ECO_SPARE_USED="$(METAL_TIES)"

metal-floorplan-test:
	@mkdir -p $(METAL_OUT)
	@if $(MAKE) --no-print-directory eco-check-floorplan ECO_LAYOUT=$(METAL_BUILD) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE) \
	    > $(METAL_OUT)/floorplan_test.log 2>&1; then \
	  echo "metal-floorplan-test: four connected spare ties went through"; exit 1; fi; \
	if grep -q "FAIL.*every spare gate and free tie output is left open (4 connected" $(METAL_OUT)/floorplan_test.log; then \
	  echo "metal-floorplan-test: the four connected ties rejected as they should be without the list"; \
	else grep -m 3 "FAIL" $(METAL_OUT)/floorplan_test.log; echo "metal-floorplan-test: the check failed for another reason"; exit 1; fi

metal-check-equivalence:
	$(MAKE) eco-check-equivalence ECO_LEVEL=hsr_top_metal ECO_RTL_COPY=$(METAL_COPY) ECO_LAYOUT=$(METAL_BUILD) \
	  ECO_OUT=$(METAL_OUT)/top

# CI: the release 1.4 synthesis and stage on the spare top, the metal checks that need no
# sign-off run, and the write data's four-state checks
ci-metal:
	$(MAKE) layout-1.4
	$(MAKE) released-md5 SIGNOFF_RELEASE=1.4
	$(MAKE) metal-changes metal-layers metal-layers-test
	$(MAKE) metal-timing metal-timing-test
	$(MAKE) metal-check-floorplan metal-floorplan-test
	$(MAKE) metal-check-equivalence
	$(MAKE) unit-metal-x unit-metal-x-test
	$(MAKE) xcheck-wdata xcheck-wdata-test
