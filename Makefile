# helicon-bf

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CONFIG = signoff/helicon_bf.toml
REPORTS = build/reports

include flow/flow.mk
include tests/unit/front.mk
include tests/unit/fp.mk
include tests/unit/cov.mk
include tests/unit/solver.mk
include tests/unit/memclock.mk
include tb/tb.mk
include tests/unit/gateduty.mk
include scripts/checks.mk
include tests/mutants/mutants.mk

.PHONY: all model model-test generated check-generated unit bench mutants extra-bench lanes-regression \
        early check-layout layout-signoff layout-checks ci signoff release record

all: handoff

# reference model, cases and unit vectors
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) model/test_model.py

model-test:
	$(PYTHON) model/test_model.py

# generated RTL: seed table, covariance and sliding-sum schedules, solver program
generated:
	$(PYTHON) scripts/gen_seed_table.py
	$(PYTHON) scripts/cov_schedule.py
	$(PYTHON) scripts/schedule.py

check-generated:
	$(PYTHON) scripts/gen_seed_table.py --check
	$(PYTHON) scripts/cov_schedule.py --check
	$(PYTHON) scripts/schedule.py --check

# unit benches
unit: unit-front fp-unit cov-test solver-unit memclock-unit

# testbench, coverage and mutants as the sign-off command judges them
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(REPORTS)/bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out $(REPORTS)/mutants -j $(SIGNOFF_JOBS)

# the project's own runs of the bench, the plusargs of the extra bench in $(CONFIG)
EXTRA_RUNS = test=range,case=long

extra-bench:
	$(MAKE) --no-print-directory tb TB_RUNS="$(EXTRA_RUNS)"

# workload at the other sizes, outside the sign-off bench
lanes-regression:
	$(MAKE) tb TB_LANES=1
	$(MAKE) tb TB_LANES=3

# constraints and taps on the placed layout, and the floorplan and scan targets
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(REPORTS)/early -j $(SIGNOFF_JOBS)

check-layout: check_floorplan

# the routed layout: constraints, macros, supplies, routing and slack as the sign-off command
# judges them, then the equivalence proof of the last netlist
layout-signoff: final
	$(SIGNOFF) run $(CONFIG) --only constrained,sdc,exceptions,macros,grid,routing,slack \
	  --out $(REPORTS)/layout -j $(SIGNOFF_JOBS)

layout-checks: layout-signoff
	$(MAKE) check_equiv

include scripts/ci.mk

# Every level from a clean checkout to GDS, the whole sign-off run and the project's own checks,
# each with its output kept for the sign-off record; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-base release-base
signoff: signoff-base

signoff-base: handoff
	@mkdir -p $(REPORTS)
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(REPORTS)/signoff -j $(SIGNOFF_JOBS) 2>&1 | tee $(REPORTS)/signoff.log || status=1; \
	checks=0; \
	$(MAKE) -k checks 2>&1 | tee $(REPORTS)/checks.log || checks=1; \
	echo "checks: make ended with status $$checks" | tee -a $(REPORTS)/checks.log; \
	[ $$checks = 0 ] || status=1; \
	exit $$status

# release run on the same build, after make signoff
release: release-base

release-base:
	$(SIGNOFF) run $(CONFIG) --release --out $(REPORTS)/release -j $(SIGNOFF_JOBS) 2>&1 | tee $(REPORTS)/release.log

# sign-off record of a run, from its report and the checks that followed it
RECORD_RUN ?= release
RECORD_NAME ?= $(RECORD_RUN)
record:
	$(PYTHON) scripts/signoff_record.py $(REPORTS)/$(RECORD_RUN)/report.json $(REPORTS)/$(RECORD_RUN).log \
	  $(REPORTS)/checks.log --run $(RECORD_NAME) --commit $$(git rev-parse --short HEAD) \
	  --output doc/signoff_record.rst
