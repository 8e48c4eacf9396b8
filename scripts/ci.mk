# helicon-bf CI lanes

# The lanes run side by side and their thread counts add up to the machine's 15 cores. The
# layout lane sets the time, so it gets the most. The early lane waits for the placed layout,
# and its equivalence proof for the final one.
CI_LOGS = $(REPORTS)/ci
CI_LANES = layout early bench proofs
CI_LAYOUT_THREADS ?= 8
CI_EARLY_THREADS ?= 3
CI_BENCH_THREADS ?= 2
CI_PROOF_THREADS ?= 2

# Every lane's make runs one job at a time at the thread count its lane is given.
CI_MAKE = $(MAKE) --no-print-directory -j1

# Run one step of a lane, with its output appended to the lane's log and its start, end and
# status to the lane's step file. The step's status is the recipe's, so a failure stops the lane.
ci_step = @echo "ci: $(1): $(2) started"; \
  start=$$(date +%s); \
  { echo "ci: $(2) started $$(date -u '+%F %T') UTC"; $(3); } >> $(CI_LOGS)/$(1).log 2>&1; \
  status=$$?; \
  end=$$(date +%s); \
  printf '%s\t%s\t%s\t%s\n' $(2) $$start $$end $$status >> $(CI_LOGS)/$(1).steps; \
  if [ $$status -eq 0 ]; then echo "ci: $(1): $(2) passed after $$((end - start)) s"; \
  else echo "ci: $(1): $(2) FAILED with status $$status after $$((end - start)) s, see $(CI_LOGS)/$(1).log"; fi; \
  exit $$status

.PHONY: ci-lanes ci-layout-place ci-layout-route ci-layout-signoff ci-early ci-equiv ci-bench ci-proofs

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: lanes $(CI_LANES) with $(CI_LAYOUT_THREADS) $(CI_EARLY_THREADS) $(CI_BENCH_THREADS) $(CI_PROOF_THREADS) threads, logs in $(CI_LOGS)"
	@echo "ci: load average $$(cut -d ' ' -f 1-3 /proc/loadavg) at the start"
	@start=$$(date +%s); \
	lanes=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) ci-lanes || lanes=$$?; \
	echo "ci: load average $$(cut -d ' ' -f 1-3 /proc/loadavg) at the end"; \
	$(PYTHON) scripts/ci_summary.py $(CI_LOGS) --start $$start --make-status $$lanes \
	  --lane layout=place,route,layout-signoff --lane early=early,check-layout,check_gating,check_equiv \
	  --lane bench=model-test,check-generated,bench,extra-bench,mutants --lane proofs=mutant-proofs,lanes-regression

ci-lanes: ci-layout-signoff ci-equiv ci-bench ci-proofs

# synthesis through routing, then the sign-off command's checks of the final layout
ci-layout-place:
	$(call ci_step,layout,place,$(CI_MAKE) place SYNTH_THREADS=$(CI_LAYOUT_THREADS) PNR_THREADS=$(CI_LAYOUT_THREADS))

ci-layout-route: ci-layout-place
	$(call ci_step,layout,route,$(CI_MAKE) final PNR_THREADS=$(CI_LAYOUT_THREADS))

FINAL_ODB = $(BUILD)/final/$(DESIGN).odb
ci-layout-signoff: ci-layout-route
	$(call ci_step,layout,layout-signoff,$(CI_MAKE) -o $(FINAL_ODB) layout-signoff SIGNOFF_JOBS=$(CI_LAYOUT_THREADS))

# The early lane takes the layout stages as the layout lane left them (-o), so that only one
# lane ever writes a stage's folder or input hashes.
ci-early: ci-layout-place
	$(call ci_step,early,early,$(CI_MAKE) -o $(BUILD)/place/$(DESIGN).odb early SIGNOFF_JOBS=$(CI_EARLY_THREADS))
	$(call ci_step,early,check-layout,$(CI_MAKE) -o $(BUILD)/place/$(DESIGN).odb check-layout)
	$(call ci_step,early,check_gating,$(CI_MAKE) -o $(BUILD)/synth/$(DESIGN).v check_gating)

CI_EQUIV_THREADS = EQUIV_THREADS=$(CI_EARLY_THREADS) STA_THREADS=$(CI_EARLY_THREADS)
ci-equiv: ci-early ci-layout-route
	$(call ci_step,early,check_equiv,$(CI_MAKE) check_equiv $(CI_EQUIV_THREADS))

# model, generated RTL, testbench, the project's own runs of it, coverage and mutants
ci-bench:
	$(call ci_step,bench,model-test,$(CI_MAKE) model-test)
	$(call ci_step,bench,check-generated,$(CI_MAKE) check-generated)
	$(call ci_step,bench,bench,$(CI_MAKE) bench SIGNOFF_JOBS=$(CI_BENCH_THREADS))
	$(call ci_step,bench,extra-bench,$(CI_MAKE) extra-bench TB_THREADS=$(CI_BENCH_THREADS))
	$(call ci_step,bench,mutants,$(CI_MAKE) mutants SIGNOFF_JOBS=$(CI_BENCH_THREADS))

# proofs of the surviving mutants and the workload at the other sizes
ci-proofs:
	$(call ci_step,proofs,mutant-proofs,$(CI_MAKE) mutant-proofs MUTANT_JOBS=$(CI_PROOF_THREADS))
	$(call ci_step,proofs,lanes-regression,$(CI_MAKE) lanes-regression TB_THREADS=$(CI_PROOF_THREADS))
