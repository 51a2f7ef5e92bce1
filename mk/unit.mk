# Unit benches of the top's I/O units, the core, the motion unit and the slice

UNIT_BUILD := $(abspath $(BUILD))/unit

# Each fault and the bench that must catch it
UNIT_FAULTS := fifo_full_wrong:tb_async_fifo framer_line0_short:tb_framer lane_check_bit11:tb_lane_check \
  regs_clear_wins:tb_regs regs_table_read_first:tb_regs regs_table_read_late:tb_regs \
  regs_table_plain_overtakes:tb_regs merge_tags_agree:top_core core_flush_arrivals:top_core \
  core_flush_last_pixel:top_core core_reset_beats:top_core motion_fraction_zero:motion \
  slice_never_saturated:slice slice_frame_start_stuck:slice

.PHONY: unit unit-test
unit:
	BUILD_DIR=$(UNIT_BUILD)/top_io tests/unit/top_io/run.sh
	BUILD_DIR=$(UNIT_BUILD)/top_core sh tests/unit/top_core/run.sh
	BUILD_DIR=$(UNIT_BUILD)/motion sh tests/unit/motion/run.sh
	BUILD_DIR=$(UNIT_BUILD)/slice tests/unit/slice/run.sh
	$(MAKE) --no-print-directory mend-unit
	@echo "unit: every unit bench passed"

unit-test:
	@failed=""; \
	for entry in $(UNIT_FAULTS); do \
	  BUILD_DIR=$(UNIT_BUILD)/faults tests/unit/run_fault.sh $${entry%%:*} $${entry#*:} || failed="$$failed $${entry%%:*}"; \
	done; \
	$(MAKE) --no-print-directory mend-unit-test || failed="$$failed earlier_releases"; \
	if [ -n "$$failed" ]; then echo "unit: faults not caught:$$failed"; exit 1; fi; \
	echo "unit: every fault was caught by its bench"
