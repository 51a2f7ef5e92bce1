# Release 1.5 slice bench at the ports, and the faults that it must reject

SLICE_PORTS_BUILD := $(BUILD)/slice_ports
SLICE_PORTS_BENCH := tests/slice_power/tb_slice_ports.sv
SLICE_PORTS_SEED ?= 1
SLICE_PORTS_PERIOD := 7.8125
SLICE_PORTS_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SRAM_MODELS)

# Each fault's patch, and the bench section in which its first error must appear
SLICE_PORTS_FAULTS ?= clear_without_step frame_start_stuck row_bit_not_reset
SLICE_PORTS_PATCH_clear_without_step := tests/slice_power/faults/clear_without_step.patch
SLICE_PORTS_SECTION_clear_without_step := frame_clear without a step
SLICE_PORTS_PATCH_frame_start_stuck := tests/unit/faults/slice_frame_start_stuck.patch
SLICE_PORTS_SECTION_frame_start_stuck := frame [0-9]+, pass [a-z]+, frame_init flipped
SLICE_PORTS_PATCH_row_bit_not_reset := tests/slice_power/faults/row_bit_not_reset.patch
SLICE_PORTS_SECTION_row_bit_not_reset := reset with words in flight

# Write the file list and run the bench on an RTL folder: $(call slice_ports_run,FOLDER,RTL)
# Leaves the exit status in $$status, the bench's last verdict in $$last and the time in $$seconds.
slice_ports_run = mkdir -p $(1) && \
  printf '%s\n' $(SLICE_PORTS_BENCH) $(patsubst rtl/%,$(2)/%,$(hsr_slice_RTL)) $(SLICE_PORTS_MODELS) > $(1)/files.f; \
  start=$$(date +%s); status=0; \
  $(call power_tests_sim,$(1)/files.f,tb_slice_ports,$(SLICE_PORTS_SEED),$(1)/cache,+period_ns=$(SLICE_PORTS_PERIOD)) \
    > $(1)/run.log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  last=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -n 1 || true)

.PHONY: slice-ports slice-ports-test
slice-ports: power-sources
	@echo "slice-ports: tb_slice_ports on $(POWER_COPY), seed $(SLICE_PORTS_SEED)"
	@$(call slice_ports_run,$(SLICE_PORTS_BUILD)/bench,$(POWER_COPY)/rtl); \
	log=$(SLICE_PORTS_BUILD)/bench/run.log; \
	grep -E '^(slice ports: [0-9]|  read back|ERROR|BENCH)' $$log || true; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
	  echo "slice-ports: PASS in $$seconds s, log in $$log"; \
	else \
	  echo "slice-ports: FAIL (exit $$status) in $$seconds s, log in $$log"; exit 1; \
	fi

slice-ports-test: power-sources
	$(foreach name,$(SLICE_PORTS_FAULTS),$(call slice_ports_fault,$(name)))
	@echo "slice-ports-test: every fault was caught"

# The run must end in BENCH FAIL with its first error in the fault's section. A patch that does
# not apply, a build error or a run that does not finish fails the target: $(call slice_ports_fault,NAME)
define slice_ports_fault
	@echo "slice-ports-test: $(1) must fail tb_slice_ports in '$(SLICE_PORTS_SECTION_$(1))'"
	@rm -rf $(SLICE_PORTS_BUILD)/faults/$(1)/source && mkdir -p $(SLICE_PORTS_BUILD)/faults/$(1)/source && \
	  cp -R $(POWER_COPY)/rtl $(SLICE_PORTS_BUILD)/faults/$(1)/source/rtl && \
	  { patch --batch --forward --quiet -p1 -d $(SLICE_PORTS_BUILD)/faults/$(1)/source < $(SLICE_PORTS_PATCH_$(1)) \
	    || { echo "slice-ports-test: $(SLICE_PORTS_PATCH_$(1)) does not apply to $(POWER_COPY)"; exit 1; }; }
	@$(call slice_ports_run,$(SLICE_PORTS_BUILD)/faults/$(1),$(SLICE_PORTS_BUILD)/faults/$(1)/source/rtl); \
	log=$(SLICE_PORTS_BUILD)/faults/$(1)/run.log; \
	first=$$(grep -m 1 '^ERROR' $$log || true); \
	grep -E '^(slice ports: [0-9]+ passed|BENCH)' $$log || true; \
	if [ -z "$$last" ]; then echo "slice-ports-test: $(1): the bench did not finish (exit $$status), log in $$log"; exit 1; fi; \
	if [ $$status -ne 0 ] && [ "$$last" != "BENCH PASS" ] \
	   && printf '%s\n' "$$first" | grep -qE '^ERROR at cycle [0-9]+ \($(SLICE_PORTS_SECTION_$(1))\): '; then \
	  echo "slice-ports-test: $(1) was rejected (exit $$status) in $$seconds s, first error: $$first"; \
	else \
	  echo "slice-ports-test: $(1) went through the bench or failed for another reason (exit $$status), first error: $${first:-none}, log in $$log"; exit 1; \
	fi

endef
