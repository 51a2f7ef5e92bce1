# Release 1.4: write data unknown from reset until the first write

# Register block alone, on the release 1.4 copy and, where it must fail, on release 1.2's
METAL_X_BUILD := $(abspath $(BUILD))/metal_unit_x
METAL_X_BENCH := tb_regs_wdata_unknown
METAL_X_MISS := FAIL: 4 errors

# $(call metal_x_unit,COPY,FOLDER,OPTIONS)
metal_x_unit = BUILD_DIR=$(METAL_X_BUILD)/$(2) \
  SIMULATE='$(strip $(call simulate,$(METAL_X_BUILD)/$(2)/files.f,$(METAL_X_BENCH),1))' \
  eco/release_1_4/unit/run_wdata.sh $(3) $(1)

.PHONY: unit-metal-x unit-metal-x-test
unit-metal-x: metal-sources
	$(call metal_x_unit,$(METAL_COPY),release_1_4)

unit-metal-x-test: eco-sources
	$(call metal_x_unit,$(ECO_COPY),release_1_2,--expect-miss '$(METAL_X_MISS)')
