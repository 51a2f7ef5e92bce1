# Equivalence proofs of the mutants that no input reaches

FORMAL_BUILD := $(BUILD)/formal

.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run.sh $(FORMAL_BUILD)
