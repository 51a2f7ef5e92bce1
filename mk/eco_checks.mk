# Own checks on the ECO's top

# Inputs and outputs
# ECO_LAYOUT holds the layout flow's final.def, final.v and final.spef, ECO_SIGNOFF the
# sign-off command's own layout netlist and extraction of the same database.
ECO_LAYOUT ?= $(ECO_BUILD)
ECO_SIGNOFF ?= $(SIGNOFF_OUT)/hsr_top_eco
ECO_OUT ?= $(BUILD)/eco_checks
ECO_THREADS ?= 8

# The slice that the top holds, as the layout flow and the sign-off command wrote it. A spare
# layout's floorplan check also measures the distance to the spares when ECO_SPARE_DISTANCE is set.
ECO_SLICE_LAYOUT ?= $(SLICE_BUILD)
ECO_SLICE_SIGNOFF ?= $(SIGNOFF_OUT)/hsr_slice
ECO_SLICE_VIEWS ?= $(TOP_LAYOUT_SLICE_VIEWS)
ECO_SPARE_DISTANCE ?=
ECO_SPARE_USED ?=

# The release whose RTL the checks read: its level name and its copy of the sources
ECO_LEVEL ?= hsr_top_eco
ECO_RTL_COPY ?= $(ECO_COPY)

ECO_CHECKS ?= idle-power active-lead-routed flat-timing phy-rails clock-report xcheck xcheck-routed \
  scan-sim floorplan lane-checks bus-exact equivalence

# Threads that each check takes
ECO_WEIGHT_idle-power := 4
ECO_WEIGHT_active-lead-routed := 4
ECO_WEIGHT_flat-timing := 4
ECO_WEIGHT_phy-rails := 1
ECO_WEIGHT_clock-report := 2
ECO_WEIGHT_xcheck := 2
ECO_WEIGHT_xcheck-routed := 4
ECO_WEIGHT_scan-sim := 4
ECO_WEIGHT_floorplan := 1
ECO_WEIGHT_lane-checks := 4
ECO_WEIGHT_bus-exact := 4
# The equivalence job asks for 8 threads of its own, so it runs alone
ECO_WEIGHT_equivalence := 8

# Each check is a make of its own, serial inside, so that its weight holds
ECO_MAKE = $(MAKE) --no-print-directory -j1

# Equivalence of the routed netlist with the patched RTL
hsr_top_eco_LAYOUT = $(ECO_LAYOUT)
hsr_top_eco_EQUIV_WORK = $(ECO_OUT)/equivalence
$(ECO_LEVEL)_LAYOUT = $(ECO_LAYOUT)
$(ECO_LEVEL)_EQUIV_WORK = $(ECO_OUT)/equivalence

.PHONY: eco-checks $(addprefix eco-check-,$(ECO_CHECKS))

# Run every check and fail at the end
# A check starts as soon as its threads are free, the first listed first.
eco-checks:
	@mkdir -p $(ECO_OUT)
	@echo "eco-checks: $(ECO_LAYOUT) and $(ECO_SIGNOFF) with the RTL in $(ECO_RTL_COPY), $(ECO_THREADS) threads, logs in $(ECO_OUT)"
	@declare -A weight=( $(foreach check,$(ECO_CHECKS),[$(check)]=$(ECO_WEIGHT_$(check))) ) started=() owner=(); \
	pending=($(ECO_CHECKS)); free=$(ECO_THREADS); failed=""; begin=$$(date +%s); \
	for check in "$${pending[@]}"; do \
	  [ -n "$${weight[$$check]}" ] || { echo "eco-checks: no check named $$check"; exit 1; }; \
	  [ "$${weight[$$check]}" -le $(ECO_THREADS) ] || { echo "eco-checks: $$check needs $${weight[$$check]} threads"; exit 1; }; \
	done; \
	while [ $${#pending[@]} -gt 0 ] || [ $${#owner[@]} -gt 0 ]; do \
	  waiting=(); \
	  for check in "$${pending[@]}"; do \
	    if [ "$${weight[$$check]}" -le $$free ]; then \
	      echo "eco-checks: $$check started on $${weight[$$check]} threads"; \
	      $(ECO_MAKE) eco-check-$$check > $(ECO_OUT)/$$check.log 2>&1 & \
	      owner[$$!]=$$check; started[$$!]=$$(date +%s); free=$$(( free - $${weight[$$check]} )); \
	    else waiting+=("$$check"); fi; \
	  done; \
	  pending=("$${waiting[@]}"); \
	  status=0; wait -n -p pid "$${!owner[@]}" || status=$$?; \
	  check=$${owner[$$pid]}; elapsed=$$(( $$(date +%s) - started[$$pid] )); \
	  unset "owner[$$pid]"; free=$$(( free + $${weight[$$check]} )); \
	  if [ $$status -eq 0 ]; then echo "eco-checks: $$check passed in $$elapsed s"; \
	  else echo "eco-checks: $$check FAILED (exit $$status) in $$elapsed s, log in $(ECO_OUT)/$$check.log"; \
	    tail -n 5 $(ECO_OUT)/$$check.log | sed 's/^/  /'; failed="$$failed $$check"; fi; \
	done; \
	echo "eco-checks: finished in $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# Flat timing, one corner at a time with both modes side by side
ECO_FLAT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

eco-check-flat-timing:
	@status=0; for entry in $(ECO_FLAT_CORNERS); do \
	  $(ECO_MAKE) flat-timing FLAT_CORNERS=$${entry%%:*} FLAT_THREADS=2 FLAT_OUT=$(ECO_OUT)/flat_timing/$${entry%%:*} \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	    FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$${entry#*:}.spef FLAT_SLICE_NETLIST=$(ECO_SLICE_SIGNOFF)/layout/final.v \
	    FLAT_SLICE_SPEF=$(ECO_SLICE_SIGNOFF)/parasitics/$${entry#*:}.spef || status=1; \
	done; exit $$status

# PHY rail drop on the routed DEF
eco-check-phy-rails:
	$(ECO_MAKE) phy-rails PHY_RAILS_DEF=$(ECO_LAYOUT)/final.def

# Idle power on the routed netlist
# The judge holds idle power to 10% of full load at the typical corner, full load to
# POWER_CEILING_MW and the netlists to POWER_GATES clock gates, which a release sets on the
# command line. The windows are placed by the repository's RTL run, because the patched bench
# must run from the project root and the runner moves into its own copy, unless ECO_POWER_COPY
# names a copy whose RTL moves the workload's timeline: tests/idle_power/copy_workload.sh then
# runs that copy's RTL from the root.
ECO_POWER_COPY ?=

eco-check-idle-power:
	$(ECO_MAKE) idle-power POWER_WORK=$(abspath $(ECO_OUT))/idle_power POWER_THREADS=4 \
	  $(if $(ECO_POWER_COPY),'POWER_RTL_RUN=tests/idle_power/copy_workload.sh $(ECO_POWER_COPY) $(abspath $(ECO_OUT))/idle_power/rtl') \
	  POWER_TOP_NETLIST=$(ECO_LAYOUT)/final.v POWER_TOP_SPEF=$(ECO_LAYOUT)/final.spef \
	  POWER_SLICE_NETLIST=$(ECO_SLICE_LAYOUT)/final.v POWER_SLICE_SPEF=$(ECO_SLICE_LAYOUT)/final.spef \
	  POWER_GATES=$(POWER_GATES) POWER_CEILING_MW=$(POWER_CEILING_MW)

# Top clock report at slow and fast
eco-check-clock-report:
	$(ECO_MAKE) clock-report-top TOP_CLOCK_DEF=$(ECO_LAYOUT)/final.def TOP_CLOCK_OUT=$(ECO_OUT)/clock_report LAYOUT_THREADS=2 \
	  TOP_LAYOUT_SLICE_VIEWS=$(ECO_SLICE_VIEWS)

# Four-state checks on the patched RTL and on the routed netlist
eco-check-xcheck:
	$(ECO_MAKE) xcheck XCHECK_BUILD=$(abspath $(ECO_OUT))/xcheck 'XCHECK_RTL=$$($(ECO_LEVEL)_RTL)' \
	  XCHECK_ARGS="--threads 2 --build-threads 2"

eco-check-xcheck-routed:
	$(ECO_MAKE) xcheck-routed XCHECK_BUILD=$(abspath $(ECO_OUT))/xcheck_routed XCHECK_THREADS=4 \
	  'XCHECK_RTL=$$($(ECO_LEVEL)_RTL)' 'XCHECK_TOP_RTL=$$(filter-out $(ECO_RTL_COPY)/rtl/slice/%,$$($(ECO_LEVEL)_RTL))' \
	  XCHECK_TOP_NETLIST=$(ECO_LAYOUT)/final.v XCHECK_SLICE_NETLIST=$(ECO_SLICE_LAYOUT)/final.v

# Scan shift through every chain, traced from the routed netlists
eco-check-scan-sim:
	$(ECO_MAKE) scan-sim SCAN_WORK=$(abspath $(ECO_OUT))/scan_sim SCAN_THREADS=4 \
	  SCAN_TOP_NETLIST=$(ECO_LAYOUT)/final.v SCAN_SLICE_NETLIST=$(ECO_SLICE_LAYOUT)/final.v

# Floorplan and scan check on the routed DEF
eco-check-floorplan:
	@test -s $(ECO_LAYOUT)/final.def || { echo "floorplan: $(ECO_LAYOUT)/final.def is missing"; exit 1; }
	SPARE_DISTANCE=$(ECO_SPARE_DISTANCE) SPARE_USED='$(ECO_SPARE_USED)' $(call CHECK_FLOORPLAN,top,$(ECO_LAYOUT)/final.def)

# Clock gate checks
eco-check-lane-checks:
	$(ECO_MAKE) lane-checks GATES_BUILD=$(abspath $(ECO_OUT))/lane_checks LANE_CHECKS_RUN=$(ECO_RTL_COPY)/tests/unit/top_io/run.sh

eco-check-bus-exact:
	$(ECO_MAKE) bus-exact GATES_BUILD=$(abspath $(ECO_OUT))/bus_exact GATES_THREADS=4 'GATES_RTL=$$($(ECO_LEVEL)_RTL)'

eco-check-active-lead-routed:
	$(ECO_MAKE) active-lead-routed GATES_BUILD=$(abspath $(ECO_OUT))/active_lead_routed GATES_THREADS=4 GATES_ROUTED_JOBS=1 \
	  GATES_TOP_NETLIST=$(ECO_LAYOUT)/final.v GATES_SLICE_NETLIST=$(ECO_SLICE_LAYOUT)/final.v

eco-check-equivalence:
	@test -n "$($(ECO_LEVEL)_RTL)" || { echo "equivalence: no RTL list for $(ECO_LEVEL)"; exit 1; }
	@test -s $(ECO_LAYOUT)/final.v || { echo "equivalence: $(ECO_LAYOUT)/final.v is missing"; exit 1; }
	@mkdir -p $($(ECO_LEVEL)_EQUIV_WORK)
	$(call layout_equivalence,$(ECO_LEVEL),final)
