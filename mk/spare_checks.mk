# Own checks on the spare layouts of release 1.3

SPARE_OUT ?= $(BUILD)/spare_checks
SPARE_DISTANCE := 250

# 21 cells in each of the 22 clusters of the slice and the 56 of the top
SPARE_CELLS_SLICE := 462
SPARE_CELLS_TOP := 1176

.PHONY: spare-signoff-scripts spare-checks-top spare-checks-slice spare-check-floorplan-slice spare-check-clock-slice \
  spare-changes spare-changes-test

# The top's checks are release 1.2's, on the spare top with the spare slice inside
spare-checks-top:
	$(MAKE) eco-checks ECO_LAYOUT=$(SPARE_TOP_BUILD) ECO_SIGNOFF=$(SIGNOFF_OUT)/hsr_top_spares ECO_OUT=$(SPARE_OUT)/top \
	  ECO_SLICE_LAYOUT=$(SPARE_SLICE_BUILD) ECO_SLICE_SIGNOFF=$(SIGNOFF_OUT)/hsr_slice_spares ECO_SLICE_VIEWS=$(SPARE_SLICE_VIEWS) \
	  ECO_SPARE_DISTANCE=$(SPARE_DISTANCE)

spare-check-floorplan-slice:
	@test -s $(SPARE_SLICE_BUILD)/final.def || { echo "floorplan: $(SPARE_SLICE_BUILD)/final.def is missing"; exit 1; }
	SPARE_DISTANCE=$(SPARE_DISTANCE) $(call CHECK_FLOORPLAN,slice,$(SPARE_SLICE_BUILD)/final.def)

spare-check-clock-slice:
	$(MAKE) --no-print-directory clock-report-slice CLOCK_DEF=$(SPARE_SLICE_BUILD)/final.def

spare-checks-slice: spare-check-floorplan-slice spare-check-clock-slice spares-slice-lef

# No released cell may move, change or go, at either level
spare-changes:
	python3 scripts/def_changes.py $(SLICE_BUILD)/final.def $(SPARE_SLICE_BUILD)/final.def --added $(SPARE_CELLS_SLICE)
	python3 scripts/def_changes.py $(ECO_BUILD)/final.def $(SPARE_TOP_BUILD)/final.def --added $(SPARE_CELLS_TOP)

# The count must fail on release 1.2's change, which removed released gates
spare-changes-test:
	@if python3 scripts/def_changes.py $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def > $(BUILD)/spare_changes_test.log; then \
	  echo "spare-changes-test: release 1.2's removed gates were not reported"; exit 1; \
	else grep "FAIL" $(BUILD)/spare_changes_test.log; echo "spare-changes-test: release 1.2's change rejected as it should be"; fi

spare-signoff-scripts:
	@failed=""; \
	$(MAKE) spare-changes || failed="$$failed spare-changes"; \
	$(MAKE) -k spare-checks-slice || failed="$$failed spare-checks-slice"; \
	$(MAKE) spare-checks-top || failed="$$failed spare-checks-top"; \
	if [ -n "$$failed" ]; then echo "spare-signoff-scripts: FAILED:$$failed"; exit 1; fi; \
	echo "spare-signoff-scripts: every check passed"

# CI: the spare stages on the ECO's top, the released netlists against their records, and the
# spare checks that need no sign-off run
.PHONY: ci-spares
ci-spares:
	$(MAKE) layout-1.3
	$(MAKE) released-md5 released-md5-test SIGNOFF_RELEASE=1.3
	$(MAKE) spare-changes spare-changes-test
	$(MAKE) spare-check-floorplan-slice
	$(MAKE) eco-check-floorplan ECO_LAYOUT=$(SPARE_TOP_BUILD) ECO_SPARE_DISTANCE=$(SPARE_DISTANCE)
	$(MAKE) spare-distance-test
	$(MAKE) spare-s1-test
	$(MAKE) spare-place-test
