# Release 1.2 counter checks

# Unit bench of the patched register block, and the faults it must catch
ECO_UNIT_BUILD := $(abspath $(BUILD))/eco_unit
ECO_UNIT_FAULTS := $(sort $(wildcard eco/unit/faults/*.patch))

.PHONY: unit-eco unit-eco-test
unit-eco: eco-sources
	BUILD_DIR=$(ECO_UNIT_BUILD)/bench ECO_COPY=$(ECO_COPY) eco/unit/run.sh

unit-eco-test: eco-sources
	@failed=""; \
	for fault in $(ECO_UNIT_FAULTS); do \
	  BUILD_DIR=$(ECO_UNIT_BUILD)/faults ECO_COPY=$(ECO_COPY) eco/unit/run.sh --fault $$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-eco: faults not caught:$$failed"; exit 1; fi; \
	echo "unit-eco: every fault was caught"
