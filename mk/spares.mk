# Release 1.3: spare cells in the released layouts of both levels

SPARE_SLICE_BUILD := $(BUILD)/hsr_slice_spares
SPARE_TOP_BUILD := $(BUILD)/hsr_top_spares
SPARE_SLICE_VIEWS := $(SPARE_SLICE_BUILD)/final/views
SPARE_SLICE_VIEW_FILES := $(SPARE_SLICE_VIEWS)/hsr_slice.lef \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SPARE_SLICE_VIEWS)/hsr_slice_$(corner).lib)
SPARE_COMMON := flow/common/spares.tcl flow/common/setup.tcl flow/common/views.tcl

.PHONY: spares-slice spares-top gds-spares views-spares-slice

spares-slice: $(SPARE_SLICE_BUILD)/final.def
views-spares-slice: $(SPARE_SLICE_VIEW_FILES)
spares-top: $(SPARE_TOP_BUILD)/final.def
gds-spares: $(SPARE_SLICE_BUILD)/final.gds $(SPARE_TOP_BUILD)/final.gds

# Slice: the clusters go into release 1.1's final slice database
$(SPARE_SLICE_BUILD)/final.def: export SPARE_START = $(SLICE_BUILD)/final.odb
$(SPARE_SLICE_BUILD)/final.def: $(SLICE_BUILD)/final.def flow/slice/spares.tcl flow/slice/config.tcl $(SPARE_COMMON)
	$(call layout_stage,slice,spares,$(SPARE_SLICE_BUILD),$(SLICE_NETLIST),$(SLICE_SDC),slow fast)

$(SPARE_SLICE_BUILD)/final.gds: $(SPARE_SLICE_BUILD)/final.def scripts/merge_gds.py
	@echo "gds: merging $< with the cell and memory layouts"
	klayout -zz -r scripts/merge_gds.py -rd design=hsr_slice -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  -rd layouts="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" > $(SPARE_SLICE_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_SLICE_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(SPARE_SLICE_BUILD)/gds.log

# Views of the spare slice, one session for each corner
$(SPARE_SLICE_VIEWS)/hsr_slice_%.lib: $(SPARE_SLICE_BUILD)/final.def flow/slice/views.tcl
	@mkdir -p $(SPARE_SLICE_VIEWS)
	@echo "layout: spare slice view at the $(call corner_role,$*) corner"
	CORNER=$(call corner_role,$*) DEF=$< OUT=$(SPARE_SLICE_BUILD)/final SDC=$(SLICE_SDC) THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/slice/views.tcl > $(SPARE_SLICE_VIEWS)/views_$*.log 2>&1 || { tail -n 20 $(SPARE_SLICE_VIEWS)/views_$*.log; exit 1; }

$(SPARE_SLICE_VIEWS)/hsr_slice.lef: $(SPARE_SLICE_VIEWS)/hsr_slice_slow_1p08V_125C.lib

# The spare slice's abstract must equal release 1.1's, or the top's routing beside the slices
# would have to be checked again
.PHONY: spares-slice-lef
spares-slice-lef: $(SPARE_SLICE_VIEWS)/hsr_slice.lef $(SLICE_FINAL_VIEWS)/hsr_slice.lef
	@if cmp -s $(SLICE_FINAL_VIEWS)/hsr_slice.lef $<; then \
	  echo "spares: the spare slice's abstract equals release 1.1's"; \
	else echo "spares: the spare slice's abstract differs from release 1.1's"; \
	  diff $(SLICE_FINAL_VIEWS)/hsr_slice.lef $< | head -n 20; exit 1; fi

# Top: the clusters go into release 1.2's final top database, timed with the spare slice's views
SPARE_TOP_LEFS := $(filter-out $(TOP_LAYOUT_SLICE_VIEWS)/hsr_slice.lef,$(TOP_LEFS)) $(SPARE_SLICE_VIEWS)/hsr_slice.lef

$(SPARE_TOP_BUILD)/final.def: private SLICE_VIEWS = $(SPARE_SLICE_VIEWS)
$(SPARE_TOP_BUILD)/final.def: export SPARE_START = $(ECO_BUILD)/final.odb
$(SPARE_TOP_BUILD)/final.def: $(ECO_BUILD)/final.def $(SPARE_SLICE_VIEW_FILES) flow/top/spares.tcl flow/top/config.tcl $(SPARE_COMMON)
	$(call layout_stage,top,spares,$(SPARE_TOP_BUILD),$(ECO_BUILD)/synth.v,$(TOP_SDC),slow fast)

$(SPARE_TOP_BUILD)/final.gds: $(SPARE_TOP_BUILD)/final.def $(SPARE_SLICE_BUILD)/final.gds scripts/merge_gds_top.py
	@echo "gds: merging $< with the cell, memory and spare slice layouts"
	klayout -zz -r scripts/merge_gds_top.py -rd design=hsr_top -rd def_file=$< -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(SPARE_TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd blocks="hsr_slice=$(SPARE_SLICE_BUILD)/final.gds" \
	  -rd black_boxes=sensor_rx_phy > $(SPARE_TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(SPARE_TOP_BUILD)/gds.log; exit 1; }
	@grep "^gds: " $(SPARE_TOP_BUILD)/gds.log

# Pictures of both spare layouts, each cluster in a box
.PHONY: pictures-spares
pictures-spares: doc/images/hsr_slice_spares.png doc/images/hsr_top_spares.png

doc/images/hsr_slice_spares.png: $(SPARE_SLICE_BUILD)/final.def scripts/picture_spares.tcl
	@mkdir -p doc/images
	LEVEL=slice DEF=$< IMAGE=$(SPARE_SLICE_BUILD)/spares_full.png MARK_BLOAT=8 OUT=$(SPARE_SLICE_BUILD)/picture \
	  SLICE_VIEWS=$(SLICE_VIEWS) THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_spares.tcl \
	  > $(SPARE_SLICE_BUILD)/picture.log 2>&1
	convert $(SPARE_SLICE_BUILD)/spares_full.png -resize 500x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"

doc/images/hsr_top_spares.png: $(SPARE_TOP_BUILD)/final.def scripts/picture_spares.tcl
	@mkdir -p doc/images
	LEVEL=top DEF=$< IMAGE=$(SPARE_TOP_BUILD)/spares_full.png MARK_BLOAT=40 OUT=$(SPARE_TOP_BUILD)/picture \
	  SLICE_VIEWS=$(SPARE_SLICE_VIEWS) THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/picture_spares.tcl \
	  > $(SPARE_TOP_BUILD)/picture.log 2>&1
	convert $(SPARE_TOP_BUILD)/spares_full.png -resize $(PICTURE_WIDTH_top)x -colors 64 PNG8:$@
	@echo "pictures: wrote $@ ($$(stat -c %s $@) bytes)"
