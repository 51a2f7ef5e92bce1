# Orographic-HSR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

BUILD := build
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW := slow_1p08V_125C

# RTL lists come from the design descriptions
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Kit views at the slow corner
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SLOW).lib
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_$(SLOW).lib
sram_lef = $(KIT)/sg13g2_sram/lef/$(1).lef
SRAM_MODELS := $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT)/sg13g2_sram/verilog/$(name).v)

# Slice level
SLICE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
hsr_slice_TOP := hsr_slice
hsr_slice_RTL := $(call design_files,designs/hsr_slice.json)
hsr_slice_SDC := constraints/hsr_slice_func.sdc
hsr_slice_LIBS := $(CELL_LIB) $(foreach name,$(SLICE_SRAMS),$(call sram_lib,$(name)))
hsr_slice_LEFS := $(KIT_LEFS) $(foreach name,$(SLICE_SRAMS),$(call sram_lef,$(name)))
hsr_slice_BLACKBOXES :=
hsr_slice_RESETS := rst_n

# Top level, with the slice as a black box and the PHY from its views
# The top is synthesized on the placed slice's timing view, so a clean build gives the same netlist.
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist
SLICE_VIEW := $(BUILD)/hsr_slice/views/hsr_slice_$(SLOW).lib
PHY_REBUILT := $(BUILD)/phy/sensor_rx_phy.lef
PHY_VIEWS := views/phy/sensor_rx_phy.lef $(foreach corner,$(SLOW) typ_1p20V_25C fast_1p32V_m40C,views/phy/sensor_rx_phy_$(corner).lib)
hsr_top_TOP := hsr_top
hsr_top_RTL := $(filter-out rtl/phy/%,$(call design_files,design.json))
hsr_top_SDC := constraints/hsr_top_func.sdc
hsr_top_LIBS := $(CELL_LIB) $(foreach name,$(TOP_SRAMS),$(call sram_lib,$(name))) views/phy/sensor_rx_phy_$(SLOW).lib $(SLICE_VIEW)
hsr_top_LEFS := $(KIT_LEFS) $(foreach name,$(TOP_SRAMS),$(call sram_lef,$(name))) views/phy/sensor_rx_phy.lef
hsr_top_BLACKBOXES := hsr_slice
hsr_top_RESETS := rst_n cfg_rst_n

# Paths that the placement runs named, for make paths
NAMED_PATHS := runs/named_paths.tsv

# Layout targets of each level, which flow/flow.mk names in LAYOUT_SLICE and LAYOUT_TOP
LAYOUT_SLICE ?=
LAYOUT_TOP ?=

include tools/tools.mk
-include flow/flow.mk

# Checks and views kept in their own make files
-include $(sort $(wildcard mk/*.mk))

.PHONY: lint bench synth synth-slice synth-top equiv-slice views early early-slice early-top signoff

# Lint
lint:
	$(call lint_rtl,hsr_top,$(call design_files,design.json))

# Testbench
# The runner's own list holds the first nine runs, so the later ones are named
BENCH_LATER_RUNS := flush_edge scan_end_stall

bench:
	@test -x tb/run_bench.sh || { echo "bench: tb/run_bench.sh is missing"; exit 1; }
	tb/run_bench.sh
	tb/run_bench.sh $(BENCH_LATER_RUNS)

# Synthesis
synth: synth-slice synth-top
synth-slice: $(BUILD)/hsr_slice/synth.v
synth-top: $(BUILD)/hsr_top/synth.v

$(BUILD)/hsr_slice/synth.v: $(hsr_slice_RTL) $(hsr_slice_SDC) designs/hsr_slice.json tools/synth.tcl
	$(call synthesize,hsr_slice)

$(BUILD)/hsr_top/synth.v: $(hsr_top_RTL) $(hsr_top_SDC) design.json $(PHY_VIEWS) $(SLICE_VIEW) tools/synth.tcl | $(PHY_REBUILT)
	$(call synthesize,hsr_top)

# Equivalence of the slice netlist
equiv-slice: $(BUILD)/hsr_slice/synth.v
	$(call equivalence,hsr_slice)

# PHY views, rebuilt beside the committed ones for comparison
views: $(PHY_REBUILT)

$(PHY_REBUILT): views/phy/make_phy_views.tcl
	tclsh views/phy/make_phy_views.tcl $(BUILD)/phy

# Constraints on the synthesized netlists
SIGNOFF_OUT ?= $(BUILD)/signoff
early: early-slice early-top
early-slice: $(BUILD)/hsr_slice/synth.v
	signoff run signoff/hsr_slice.toml -j 8 --early $< --out $(SIGNOFF_OUT)/hsr_slice.early
early-top: $(BUILD)/hsr_top/synth.v
	signoff run signoff/hsr_top.toml -j 8 --early $< --out $(SIGNOFF_OUT)/hsr_top.early

# Whole sign-off of one release, one level at a time. The release's layouts are rebuilt on the
# way, and the final netlists that earlier releases recorded and this one rebuilds must keep
# their MD5 sums (runs/released_md5.tsv). The top's LVS takes the slice as clean only from the
# slice's finished sign-off, and two top-level DRC runs side by side would need more memory than
# the machine has. The runs write their figures to runs/signoff.csv, and make release then holds
# the same build to them. A level's own checks start once its run ends, beside the next level's
# run, which then takes one thread fewer.
SIGNOFF_FLAGS ?= --record
SIGNOFF_THREADS ?= 8
SIGNOFF_RELEASE ?= 1.7
RELEASE_LEVELS_1.1 := hsr_slice hsr_top
RELEASE_LEVELS_1.2 := hsr_slice hsr_top hsr_top_eco
RELEASE_LEVELS_1.3 := hsr_slice_spares hsr_top_spares
RELEASE_LEVELS_1.4 := hsr_slice_spares hsr_top_spares hsr_top_metal
RELEASE_LEVELS_1.5 := hsr_slice_power hsr_top_power
RELEASE_LEVELS_1.6 := hsr_slice_power hsr_top_fix
RELEASE_LEVELS_1.7 := hsr_slice_power hsr_top_mend
RELEASE_CHECKS_1.1 := signoff-scripts
RELEASE_CHECKS_1.2 := signoff-scripts eco-signoff-scripts
RELEASE_CHECKS_1.3 := spare-signoff-scripts
RELEASE_CHECKS_1.4 :=
RELEASE_CHECKS_1.5 :=
RELEASE_CHECKS_1.6 :=
RELEASE_CHECKS_1.7 :=
# Own checks that start as soon as their level is signed off, beside the next level's run,
# one set at a time; their logs are $(SIGNOFF_OUT)/CHECKS.log
LEVEL_CHECKS_1.4_hsr_top_spares := spare-signoff-scripts
LEVEL_CHECKS_1.4_hsr_top_metal := metal-signoff-scripts
LEVEL_CHECKS_1.5_hsr_top_power := power-signoff-scripts
LEVEL_CHECKS_1.6_hsr_slice_power := fix-checks-slice fix-checks-early
LEVEL_CHECKS_1.6_hsr_top_fix := fix-checks-late
LEVEL_CHECKS_1.7_hsr_slice_power := fix-checks-slice mend-checks-early
LEVEL_CHECKS_1.7_hsr_top_mend := mend-checks-late
RELEASE_LAYOUTS_1.1 := layout-1.1
RELEASE_LAYOUTS_1.2 := layout-1.1 layout-1.2
RELEASE_LAYOUTS_1.3 := layout-1.1 layout-1.2 layout-1.3
RELEASE_LAYOUTS_1.4 := layout-1.1 layout-1.2 layout-1.3 layout-1.4
RELEASE_LAYOUTS_1.5 := layout-1.1 layout-1.2 layout-1.3 layout-1.4 layout-1.5
RELEASE_LAYOUTS_1.6 := layout-1.6
RELEASE_LAYOUTS_1.7 := layout-1.7
# Released netlists that each release rebuilds, when not all of those before it
RELEASE_MD5_LEVELS_1.6 := hsr_slice hsr_slice_spares hsr_slice_power hsr_top_fix
RELEASE_MD5_LEVELS_1.7 := hsr_slice hsr_slice_spares hsr_slice_power hsr_top_mend
SIGNOFF_LEVELS := $(RELEASE_LEVELS_$(SIGNOFF_RELEASE))
signoff_level = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1; status=$$?; tail -n 1 $(SIGNOFF_OUT)/$(1).log | tee $(SIGNOFF_OUT)/$(1).verdict; exit $$status

.PHONY: layout-1.1 layout-1.2 layout-1.3 layout-1.4 layout-1.5 layout-1.6 layout-1.7 released-md5 released-md5-test
layout-1.1: synth views
	$(if $(LAYOUT_SLICE),$(MAKE) $(LAYOUT_SLICE),@echo "signoff: flow/flow.mk names no slice layout target"; exit 1)
	$(if $(LAYOUT_TOP),$(MAKE) $(LAYOUT_TOP),@echo "signoff: flow/flow.mk names no top layout target"; exit 1)

layout-1.2: synth-eco
	$(MAKE) eco-top gds-eco eco-frozen

layout-1.3:
	$(MAKE) spares-slice views-spares-slice gds-spares spares-slice-lef spares-top

layout-1.4:
	$(MAKE) synth-metal metal-top gds-metal

layout-1.5:
	$(MAKE) synth-power layout-power power-lef synth-top-power top-power gds-top-power

# Release 1.6 lays the top out again, so of the earlier layouts it rebuilds only the slices
# that release 1.5's slice stands on. The locked testbench reads its cases from release 1.2's copy.
layout-1.6: synth-slice views eco-sources
	$(MAKE) $(LAYOUT_SLICE)
	$(MAKE) spares-slice views-spares-slice spares-slice-lef
	$(MAKE) synth-power layout-power power-lef
	$(MAKE) synth-top-fix layout-top-fix

# Release 1.7 lays the top out again in the same way, on its own copy of the sources
layout-1.7: synth-slice views eco-sources
	$(MAKE) $(LAYOUT_SLICE)
	$(MAKE) spares-slice views-spares-slice spares-slice-lef
	$(MAKE) synth-power layout-power power-lef
	$(MAKE) synth-top-mend layout-top-mend

# Final netlists of the signed-off releases against their records
released-md5:
	python3 scripts/released_md5.py runs/released_md5.tsv --release $(SIGNOFF_RELEASE) \
	  $(if $(RELEASE_MD5_LEVELS_$(SIGNOFF_RELEASE)),--levels $(RELEASE_MD5_LEVELS_$(SIGNOFF_RELEASE)))

released-md5-test:
	@mkdir -p $(BUILD)
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$4 = "00000000000000000000000000000000" } 1' runs/released_md5.tsv \
	  > $(BUILD)/released_md5_bad.tsv
	@if python3 scripts/released_md5.py $(BUILD)/released_md5_bad.tsv --release $(SIGNOFF_RELEASE) \
	  $(if $(RELEASE_MD5_LEVELS_$(SIGNOFF_RELEASE)),--levels $(RELEASE_MD5_LEVELS_$(SIGNOFF_RELEASE))); then \
	  echo "released-md5-test: a changed record was not rejected"; exit 1; \
	else echo "released-md5-test: a changed record rejected as it should be"; fi

# A failed level or check lets the rest run, and the target fails at the end.
signoff:
	@test -n "$(SIGNOFF_LEVELS)" || { echo "signoff: no release $(SIGNOFF_RELEASE), releases are 1.1 to 1.7"; exit 1; }
	@echo "signoff: release $(SIGNOFF_RELEASE), levels $(SIGNOFF_LEVELS)"
	for step in $(RELEASE_LAYOUTS_$(SIGNOFF_RELEASE)); do $(MAKE) $$step || exit 1; done
	$(MAKE) released-md5
	@failed=""; open=""; mkdir -p $(SIGNOFF_OUT); checking=""; \
	declare -A level_checks=( $(foreach level,$(SIGNOFF_LEVELS),[$(level)]="$(LEVEL_CHECKS_$(SIGNOFF_RELEASE)_$(level))") ); \
	for level in $(SIGNOFF_LEVELS); do \
	  threads=$(SIGNOFF_THREADS); if [ -n "$$checking" ]; then threads=$$(( threads - 1 )); fi; \
	  ( $(call signoff_level,$$level,$$threads) ) || failed="$$failed $$level"; \
	  if [ -n "$${level_checks[$$level]}" ]; then \
	    if [ -n "$$checking" ]; then wait $$checks_pid || failed="$$failed $$checking"; fi; \
	    checking="$${level_checks[$$level]}"; echo "signoff: $$checking started on $$level"; \
	    ( status=0; for check in $$checking; do \
	        $(MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || status=1; tail -n 1 $(SIGNOFF_OUT)/$$check.log; \
	      done; exit $$status ) & checks_pid=$$!; \
	  fi; \
	done; \
	if [ -n "$$checking" ]; then wait $$checks_pid || failed="$$failed $$checking"; checking=""; fi; \
	for level in $(SIGNOFF_LEVELS); do grep -q '^SIGNOFF OPEN' $(SIGNOFF_OUT)/$$level.verdict && open="$$open $$level"; done; \
	for checks in $(RELEASE_CHECKS_$(SIGNOFF_RELEASE)); do \
	  if [ $$checks = signoff-scripts ]; then $(MAKE) -k -j 3 $$checks || failed="$$failed $$checks"; \
	  else $(MAKE) $$checks || failed="$$failed $$checks"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: every own check passed; OPEN, with pending items, at:$$open"; \
	else echo "signoff: every level and every own check passed"; fi

# Release bars on the build that make signoff left, where no item may be open. A failed level
# lets the next one run.
.PHONY: release
release:
	@for level in $(SIGNOFF_LEVELS); do \
	  test -s $(SIGNOFF_OUT)/$$level/report.json || { echo "release: run make signoff first"; exit 1; }; \
	done
	@failed=""; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/$$level.release \
	    > $(SIGNOFF_OUT)/$$level.release.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.release.log; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAILED:$$failed"; exit 1; fi; \
	echo "release: every level passed the release bars"

# The project's own checks that the sign-off command does not make
.PHONY: signoff-scripts
signoff-scripts: check-floorplan clock-report-slice clock-report-top flat-timing idle-power phy-rails antenna-strict \
  scan-sim xcheck xcheck-routed lane-checks active-lead active-lead-routed bus-exact mutant-proofs unit

# The own checks again on the ECO's top, with the new leaves' clock arrival and the patched
# register block's unit bench
.PHONY: eco-signoff-scripts
eco-signoff-scripts:
	@failed=""; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) eco-clock-report || failed="$$failed eco-clock-report"; \
	$(MAKE) unit-eco || failed="$$failed unit-eco"; \
	if [ -n "$$failed" ]; then echo "eco-signoff-scripts: FAILED:$$failed"; exit 1; fi; \
	echo "eco-signoff-scripts: every check passed"

# Continuous integration: the test command
CI_OUT := $(BUILD)/ci
.PHONY: ci ci-model
ci:
	$(MAKE) ci-mend-checks
	$(MAKE) ci-model
	$(MAKE) layout-1.7
	$(MAKE) ci-mend

ci-model:
	python3 -m unittest model.test_model
