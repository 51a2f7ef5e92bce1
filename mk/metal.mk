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
