# Spare cell checks and their bad-input tests

SPARE_TEST_WORK ?= $(BUILD)/spare_tests
SPARE_SLICE_LAYOUT ?= $(BUILD)/hsr_slice_spares
SPARE_TOP_LAYOUT ?= $(BUILD)/hsr_top_spares
SPARE_TEST_VIEWS ?= $(SPARE_SLICE_LAYOUT)/final/views

# Inputs of the scan, floorplan and flat timing tests, the spare layouts unless told otherwise
SPARE_SCAN_SLICE_NETLIST ?= $(SPARE_SLICE_LAYOUT)/final.v
SPARE_SCAN_TOP_NETLIST ?= $(SPARE_TOP_LAYOUT)/final.v
SPARE_FLOORPLAN_LEVEL ?= slice
SPARE_FLOORPLAN_DEF ?= $(SPARE_SLICE_LAYOUT)/final.def
SPARE_FLAT_TOP_NETLIST ?= $(SPARE_TOP_LAYOUT)/final.v
SPARE_FLAT_TOP_SPEF ?= $(SPARE_TOP_LAYOUT)/final.spef
SPARE_FLAT_SLICE_NETLIST ?= $(SPARE_SLICE_LAYOUT)/final.v
SPARE_FLAT_SLICE_SPEF ?= $(SPARE_SLICE_LAYOUT)/final.spef

# Spare DEF of a level, or DEF when given
spare_def = $(or $(DEF),$(if $(filter top,$(1)),$(SPARE_TOP_LAYOUT),$(SPARE_SLICE_LAYOUT))/final.def)

.PHONY: spare-s1-test spare-scan-test spare-floorplan-test spare-flat-test spare-distance-test

# The scan tracer, the floorplan check and flat timing must leave spare flops out and still
# refuse an unchained or unclocked flop of any other name
spare-s1-test: spare-scan-test spare-floorplan-test spare-flat-test spare-clock-test
	@echo "spare-s1-test: every check left the spares out and refused the other flops"

spare-scan-test:
	SPARE_SLICE_NETLIST=$(SPARE_SCAN_SLICE_NETLIST) SPARE_TOP_NETLIST=$(SPARE_SCAN_TOP_NETLIST) \
	  SPARE_TEST_WORK=$(SPARE_TEST_WORK) tests/spares/scan_test.sh

spare-floorplan-test:
	SLICE_VIEWS=$(SPARE_TEST_VIEWS) SPARE_TEST_WORK=$(SPARE_TEST_WORK) \
	  tests/spares/floorplan_test.sh $(SPARE_FLOORPLAN_LEVEL) $(SPARE_FLOORPLAN_DEF)

spare-flat-test:
	LAYOUT="$(LAYOUT)" SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_THREADS=2 FLAT_TEST_WORK=$(SPARE_TEST_WORK)/flat_timing \
	  FLAT_TOP_NETLIST=$(SPARE_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(SPARE_FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(SPARE_FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(SPARE_FLAT_SLICE_SPEF) \
	  tests/flat_timing/run_test.sh

# The distance item must fail once the cluster nearest the most exposed cell is removed
# LEVEL picks one level, and DEF another layout of it.
spare-distance-test:
	@status=0; for level in $(or $(LEVEL),slice top); do \
	  SLICE_VIEWS=$(SPARE_TEST_VIEWS) SPARE_DISTANCE=$(SPARE_DISTANCE) SPARE_TEST_WORK=$(SPARE_TEST_WORK) \
	    tests/spares/distance_test.sh $$level $$([ $$level = top ] && echo $(call spare_def,top) || echo $(call spare_def,slice)) \
	    || status=1; \
	done; exit $$status

# The slice clock report must leave the spare flops out and refuse a flop of another name
# that has no clock
.PHONY: spare-clock-test
spare-clock-test:
	@mkdir -p $(SPARE_TEST_WORK)/clock
	python3 tests/spares/plant.py def-flop --def $(SPARE_SLICE_LAYOUT)/final.def --name plant_flop \
	  --out $(SPARE_TEST_WORK)/clock/plain.def
	@output=$$($(MAKE) -s --no-print-directory clock-report-slice CLOCK_DEF=$(SPARE_TEST_WORK)/clock/plain.def 2>&1 || true); \
	echo "$$output" | grep "^clock: "; \
	if echo "$$output" | grep -q "^clock: FAIL, 1 register clock pins have no clock arrival, such as plant_flop/CLK"; then \
	  echo "spare-clock-test: the unclocked flop was refused"; \
	else echo "spare-clock-test: the unclocked flop was not refused"; exit 1; fi

# The overlap items must fail on a spare moved into an obstruction, a channel between the
# slices, the PHY keep-out and a capture register span of the top
SPARE_PLACE_WORK ?= $(BUILD)/spare_place_test

.PHONY: spare-place-test
spare-place-test:
	SLICE_VIEWS=$(SPARE_TEST_VIEWS) SPARE_DISTANCE=$(SPARE_DISTANCE) SPARE_PLACE_WORK=$(SPARE_PLACE_WORK) \
	  tests/spares/place_test.sh $(call spare_def,top)
