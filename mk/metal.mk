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
METAL_BUILD := $(BUILD)/hsr_top_metal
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
