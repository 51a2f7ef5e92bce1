# Hand-off views of both levels

include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SLICE := $(HANDOFF)/hsr_slice
HANDOFF_TOP := $(HANDOFF)/hsr_top
HANDOFF_PHY := $(HANDOFF)/phy
HANDOFF_BUDGETS := $(HANDOFF)/budgets

# The views come from release 1.7: release 1.5's gated slice and the top laid out again around it
HANDOFF_SLICE_BUILD := $(BUILD)/hsr_slice_power/spares
HANDOFF_TOP_BUILD := $(BUILD)/hsr_top_mend/spares
ifndef HANDOFF_RUN
HANDOFF_RUN := make $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL)) at $(shell date -u '+%Y-%m-%d %H:%M:%S UTC')
endif

# The kit's extraction rules hold one model, so the slow and fast SPEF files scale the
# capacitance by the same factors as the sign-off's extraction
SLOW_CAP_SCALE := 1.12
FAST_CAP_SCALE := 0.88

# Port budgets of the specification (Slice port budgets), in ns
TOP_PORT_BUDGET := 4.5
SLICE_PORT_BUDGET := 3.06
PORT_SETUP_UNCERTAINTY := 0.25

level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_VIEWS := $(call level_views,hsr_slice) $(call level_views,hsr_top) \
  $(addprefix $(HANDOFF_PHY)/sensor_rx_phy,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(HANDOFF_BUDGETS)/hsr_slice_ports.sdc $(HANDOFF_BUDGETS)/slice_ports.csv

.PHONY: handoff handoff-readback handoff-test

handoff: $(HANDOFF)/manifest.csv
	$(handoff_read)

# Note the run that wrote a view: $(call handoff_record,VIEW,WRITTEN_BY,INPUTS)
handoff_record = python3 scripts/handoff_manifest.py record --root $(HANDOFF) --work $(HANDOFF_WORK) \
  --view $(1) --written-by "$(2)" --run "$(HANDOFF_RUN)" $(3)

# Run one session: $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
	@mkdir -p $(dir $(2))
	@echo "handoff: $(1), log in $(2)"
	$(3) THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff/$(1).tcl > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	@grep "^handoff: " $(2)
endef

# Parasitics and abstract of each level, from one extraction
$(HANDOFF_SLICE)/hsr_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/hsr_slice_$(corner).spef) &: \
    $(HANDOFF_SLICE_BUILD)/final.def flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF_SLICE)
	$(call handoff_session,extract,$(HANDOFF_WORK)/hsr_slice/extract.log,LEVEL=slice DEF=$< OUT=$(HANDOFF_WORK)/hsr_slice \
	  SPEF_DIR=$(HANDOFF_SLICE) LEF=$(HANDOFF_SLICE)/hsr_slice.lef SLOW_CAP_SCALE=$(SLOW_CAP_SCALE) FAST_CAP_SCALE=$(FAST_CAP_SCALE))
	@for view in $(HANDOFF_SLICE)/hsr_slice.lef $(HANDOFF_SLICE)/hsr_slice_*.spef; do \
	  $(call handoff_record,$$view,flow/handoff/extract.tcl,$<); done

$(HANDOFF_TOP)/hsr_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/hsr_top_$(corner).spef) &: \
    $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_SLICE)/hsr_slice.lef flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF_TOP)
	$(call handoff_session,extract,$(HANDOFF_WORK)/hsr_top/extract.log,LEVEL=top SLICE_VIEWS=$(HANDOFF_SLICE) DEF=$< \
	  OUT=$(HANDOFF_WORK)/hsr_top SPEF_DIR=$(HANDOFF_TOP) LEF=$(HANDOFF_TOP)/hsr_top.lef \
	  SLOW_CAP_SCALE=$(SLOW_CAP_SCALE) FAST_CAP_SCALE=$(FAST_CAP_SCALE))
	@for view in $(HANDOFF_TOP)/hsr_top.lef $(HANDOFF_TOP)/hsr_top_*.spef; do \
	  $(call handoff_record,$$view,flow/handoff/extract.tcl,$<); done

# Timing models, one session for each corner, the top's on the slice models of its corner
$(HANDOFF_SLICE)/hsr_slice_%.lib: $(HANDOFF_SLICE)/hsr_slice_%.spef $(HANDOFF_SLICE_BUILD)/final.def $(SLICE_SDC) \
    flow/handoff/liberty.tcl
	$(call handoff_session,liberty,$(HANDOFF_WORK)/hsr_slice/liberty_$*.log,LEVEL=slice CORNER=$(call corner_role,$*) \
	  DEF=$(HANDOFF_SLICE_BUILD)/final.def OUT=$(HANDOFF_WORK)/hsr_slice SDC=$(SLICE_SDC) SPEF=$< LIBERTY=$@)
	@$(call handoff_record,$@,flow/handoff/liberty.tcl,$(HANDOFF_SLICE_BUILD)/final.def)

$(HANDOFF_TOP)/hsr_top_%.lib: $(HANDOFF_TOP)/hsr_top_%.spef $(HANDOFF_SLICE)/hsr_slice_%.lib $(HANDOFF_SLICE)/hsr_slice.lef \
    $(HANDOFF_TOP_BUILD)/final.def $(TOP_SDC) flow/handoff/liberty.tcl
	$(call handoff_session,liberty,$(HANDOFF_WORK)/hsr_top/liberty_$*.log,LEVEL=top CORNER=$(call corner_role,$*) \
	  SLICE_VIEWS=$(HANDOFF_SLICE) DEF=$(HANDOFF_TOP_BUILD)/final.def OUT=$(HANDOFF_WORK)/hsr_top SDC=$(TOP_SDC) SPEF=$< LIBERTY=$@)
	@$(call handoff_record,$@,flow/handoff/liberty.tcl,$(HANDOFF_TOP_BUILD)/final.def)

# Constraints of each mode with the port budgets resolved on the routed tree
$(HANDOFF_SLICE)/hsr_slice_%.sdc: constraints/hsr_slice_%.sdc $(HANDOFF_SLICE)/hsr_slice_slow_1p08V_125C.spef \
    $(HANDOFF_SLICE_BUILD)/final.def flow/handoff/constraints.tcl
	$(call handoff_session,constraints,$(HANDOFF_WORK)/hsr_slice/constraints_$*.log,LEVEL=slice CORNER=slow \
	  DEF=$(HANDOFF_SLICE_BUILD)/final.def OUT=$(HANDOFF_WORK)/hsr_slice SDC=$< SPEF=$(word 2,$^) SDC_OUT=$@)
	@$(call handoff_record,$@,flow/handoff/constraints.tcl,$< $(HANDOFF_SLICE_BUILD)/final.def)

$(HANDOFF_TOP)/hsr_top_%.sdc: constraints/hsr_top_%.sdc $(HANDOFF_TOP)/hsr_top_slow_1p08V_125C.spef \
    $(HANDOFF_SLICE)/hsr_slice_slow_1p08V_125C.lib $(HANDOFF_TOP_BUILD)/final.def flow/handoff/constraints.tcl
	$(call handoff_session,constraints,$(HANDOFF_WORK)/hsr_top/constraints_$*.log,LEVEL=top CORNER=slow \
	  SLICE_VIEWS=$(HANDOFF_SLICE) DEF=$(HANDOFF_TOP_BUILD)/final.def OUT=$(HANDOFF_WORK)/hsr_top SDC=$< SPEF=$(word 2,$^) SDC_OUT=$@)
	@$(call handoff_record,$@,flow/handoff/constraints.tcl,$< $(HANDOFF_TOP_BUILD)/final.def)

# Routed GDS and netlists as the layout wrote them
$(HANDOFF_SLICE)/hsr_slice.gds: $(HANDOFF_SLICE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy,$<)

$(HANDOFF_TOP)/hsr_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy,$<)

$(HANDOFF_SLICE)/hsr_slice.v: $(HANDOFF_SLICE_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_BUILD)/final.v $@
	@$(call handoff_record,$@,copy,$(HANDOFF_SLICE_BUILD)/final.v)

$(HANDOFF_TOP)/hsr_top.v: $(HANDOFF_TOP_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/final.v $@
	@$(call handoff_record,$@,copy,$(HANDOFF_TOP_BUILD)/final.v)

# PHY views from its sheet and its stub
$(HANDOFF_PHY)/sensor_rx_phy%: views/phy/sensor_rx_phy%
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy,$<)

$(HANDOFF_PHY)/sensor_rx_phy.v: rtl/phy/sensor_rx_phy.v
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_record,$@,copy,$<)

# Slice port budgets and the port paths of the flat run
$(HANDOFF_BUDGETS)/hsr_slice_ports.sdc: $(HANDOFF_SLICE)/hsr_slice_func.sdc
	@mkdir -p $(@D)
	{ echo "# hsr_slice port budgets, functional mode"; \
	  grep -E '^(current_design|create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay) ' $<; } > $@
	@$(call handoff_record,$@,mk/handoff.mk,$<)

$(HANDOFF_BUDGETS)/slice_ports.csv: $(HANDOFF_TOP)/hsr_top.v $(HANDOFF_SLICE)/hsr_slice.v \
    $(HANDOFF_TOP)/hsr_top_slow_1p08V_125C.spef $(HANDOFF_SLICE)/hsr_slice_slow_1p08V_125C.spef $(TOP_SDC) flow/handoff/budgets.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "budgets: flat run at the slow corner, log in $(HANDOFF_WORK)/budgets.log"
	TOP_NETLIST=$(word 1,$^) SLICE_NETLIST=$(word 2,$^) TOP_SPEF=$(word 3,$^) SLICE_SPEF=$(word 4,$^) TABLE=$@ \
	  TOP_BUDGET=$(TOP_PORT_BUDGET) SLICE_BUDGET=$(SLICE_PORT_BUDGET) SETUP_UNCERTAINTY=$(PORT_SETUP_UNCERTAINTY) \
	  THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/handoff/budgets.tcl > $(HANDOFF_WORK)/budgets.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/budgets.log; exit 1; }
	@grep "^budgets: " $(HANDOFF_WORK)/budgets.log
	@$(call handoff_record,$@,flow/handoff/budgets.tcl,$(wordlist 1,4,$^))

# Manifest of every view
$(HANDOFF)/manifest.csv $(HANDOFF)/manifest.rst &: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py write --root $(HANDOFF) --work $(HANDOFF_WORK) $(HANDOFF_VIEWS)

# Read every view back with the tool that an integrator would use for it
HANDOFF_READ_ROOT ?= $(HANDOFF)
HANDOFF_READ_WORK ?= $(HANDOFF_WORK)
HANDOFF_READ_ONLY ?=
HANDOFF_READ_LISTING ?=
define handoff_read
	HANDOFF_TIMER="$(LAYOUT)" HANDOFF_NETLIST_READER="$(HANDOFF_NETLIST_READER)" HANDOFF_VIEWER=klayout \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SLICE_SRAMS="$(SLICE_SRAMS)" HANDOFF_TOP_SRAMS="$(TOP_SRAMS)" \
	  python3 scripts/handoff_readback.py --root $(HANDOFF_READ_ROOT) --work $(HANDOFF_READ_WORK) \
	  $(if $(HANDOFF_READ_ONLY),--only $(HANDOFF_READ_ONLY)) $(if $(HANDOFF_READ_LISTING),--listing)
endef

handoff-readback:
	$(handoff_read)

# Bad copies of the slice views must each fail the read-back
handoff-test: $(HANDOFF)/manifest.csv
	MAKE="$(MAKE)" LAYOUT="$(LAYOUT)" HANDOFF=$(HANDOFF) HANDOFF_TEST=$(HANDOFF_WORK)/test HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  scripts/handoff_test.sh
