# Proofs of the surviving mutants

MUTANT_BUILD  ?= build/mutants
MUTANT_PYTHON ?= python3
MUTANT_YOSYS  ?= yosys
MUTANT_SBY    ?= sby
MUTANT_JOBS   ?= 2

.PHONY: mutant-proofs

mutant-proofs:
	$(MUTANT_PYTHON) tests/mutants/run_proofs.py --build $(MUTANT_BUILD) --yosys $(MUTANT_YOSYS) \
	  --sby $(MUTANT_SBY) --jobs $(MUTANT_JOBS)
