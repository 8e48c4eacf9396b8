# Damaged loading factor patch

ECO_BUILD    ?= build/eco
ECO_COPY     ?= $(ECO_BUILD)/patched
ECO_OLD      ?= $(ECO_BUILD)/old_rtl
ECO_JOBS     ?= 4
ECO_OLD_RUNS ?= test=eps test=range
ECO_PATCHES  := $(abspath $(sort $(wildcard eco/patches/*.diff)))
ECO_NETLIST  ?= build/helicon_bf/final/helicon_bf.v
ECO_REF      ?= HEAD
ECO_HEAD     := $(shell git rev-parse --short $(ECO_REF) 2>/dev/null)

.PHONY: eco eco-copy eco-model eco-unit eco-signoff eco-old-rtl eco-find

eco: eco-copy eco-model eco-unit eco-signoff

# Unpack the committed tree and apply every patch with no fuzz.
# GNU patch is used rather than git apply, which skips files when the copy lies inside
# a repository.
define eco_unpack
	rm -rf $(1)
	mkdir -p $(1)
	git archive $(ECO_REF) | tar -x -C $(1)
	@test -n "$(2)" || { echo "ECO: no patch in eco/patches"; exit 1; }
	@cd $(1) && for diff in $(2); do \
	  echo "apply $$(basename $$diff)"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --dry-run -s < $$diff \
	    || { echo "ECO: $$(basename $$diff) does not apply cleanly to $(ECO_HEAD)"; exit 1; }; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$diff || exit 1; \
	done
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "ECO: rejected hunks left in $(1)"; exit 1; fi
endef

# The sign-off command compares a project with the locked files in the folder beside it, under
# shared/lock (signoff help project, lock). The copy's lock is built from locked material alone:
# the tree's copies of the locked files, which the release run compares with the lock, with the
# three locked test patches applied to them and to nothing else. A change to the bench or the
# cases that another patch makes then fails the copy's lock check.
ECO_TEST_PATCHES = eco/patches/03-cases.diff eco/patches/04-bench.diff eco/patches/05-doc.diff
ECO_LOCKED = signoff/helicon_bf.limits.toml tb/README.rst tb/helicon_bf_tb.sv tb/tb.mk \
  tests/cases/README.rst $(sort $(wildcard tests/cases/*/*.hex)) $(ECO_TEST_PATCHES)
ECO_LOCK = $(ECO_BUILD)/shared/lock

define eco_lock
	rm -rf $(ECO_LOCK)
	mkdir -p $(ECO_LOCK)
	git archive $(ECO_REF) $(ECO_LOCKED) | tar -x -C $(ECO_LOCK)
	$(PYTHON) eco/derive_lock.py $(ECO_LOCK) --locked $(ECO_LOCKED) \
	  --patches $(addprefix $(ECO_LOCK)/,$(ECO_TEST_PATCHES))
endef

.PHONY: eco-lock eco-lock-probe
eco-copy:
	$(call eco_unpack,$(ECO_COPY),$(ECO_PATCHES))
	$(eco_lock)
	@echo "patched copy in $(ECO_COPY), its lock in $(ECO_LOCK)"

eco-lock:
	$(eco_lock)

# Show that the copy's lock catches a bench or case change made by another patch: the RTL patch,
# with one more hunk that edits the last expected output of the range case, must fail the lock.
ECO_PROBE ?= build/eco_probe
eco-lock-probe:
	rm -rf $(ECO_PROBE)
	mkdir -p $(ECO_PROBE)
	cat eco/patches/01-rtl.diff tests/faults/eco_range_edit.diff > $(ECO_PROBE)/01-rtl-range-edit.diff
	$(MAKE) eco-copy ECO_BUILD=$(ECO_PROBE) ECO_COPY=$(ECO_PROBE)/patched \
	  ECO_PATCHES="$(abspath $(ECO_PROBE))/01-rtl-range-edit.diff $(filter-out %-rtl.diff,$(ECO_PATCHES))"
	cd $(ECO_PROBE)/patched && $(SIGNOFF) lock > ../lock.log 2>&1; echo "signoff lock: exit $$?" >> ../lock.log
	cat $(ECO_PROBE)/lock.log
	@grep -q 'signoff lock: exit [1-9]' $(ECO_PROBE)/lock.log && grep -q 'tests/cases/range/out.hex' $(ECO_PROBE)/lock.log \
	  || { echo "eco-lock-probe: the copy's lock did not catch the edit of tests/cases/range/out.hex"; exit 1; }
	@echo "eco-lock-probe: the copy's lock caught the edit of tests/cases/range/out.hex"

# model self-checks in the copy, stored cases against the patched generator included
eco-model:
	cd $(ECO_COPY) && $(PYTHON) model/test_model.py

eco-unit:
	$(MAKE) -C $(ECO_COPY) unit-front-input

# the testbench at the other sizes, in the copy
.PHONY: eco-lanes
eco-lanes:
	$(MAKE) -C $(ECO_COPY) lanes-regression TB_THREADS=$(ECO_JOBS)
	@for lanes in 1 3; do \
	  echo "LANES = $$lanes: $$(grep -h FIGURE $(ECO_COPY)/build/tb/lanes$$lanes/test=workload.log | tr '\n' ' ')"; \
	done

# Run bench, coverage and mutants of the patched copy as sign-off judges them. The report
# goes outside the copy, which eco-copy empties.
eco-signoff:
	mkdir -p build/reports
	cd $(ECO_COPY) && $(SIGNOFF) run signoff/helicon_bf.toml --only design,bench,coverage,mutants \
	  --out $(CURDIR)/build/reports/eco -j $(ECO_JOBS) 2>&1 | tee $(CURDIR)/build/reports/eco.log; \
	  exit $${PIPESTATUS[0]}

# The new cases with the RTL left as it is must miss. Passes only when every run fails
# on an output that differs from the patched model.
eco-old-rtl:
	$(call eco_unpack,$(ECO_OLD),$(filter-out %-rtl.diff,$(ECO_PATCHES)))
	@cd $(ECO_OLD) && git diff --no-index --quiet rtl $(CURDIR)/rtl \
	  || { echo "ECO: the old RTL copy differs from the tree"; exit 1; }
	$(MAKE) -C $(ECO_OLD) -f tb/tb.mk tb-build TB_THREADS=$(ECO_JOBS)
	@cd $(ECO_OLD) && missed=0; \
	for run in $(ECO_OLD_RUNS); do \
	  log=build/tb/lanes2/$$run.log; \
	  build/tb/lanes2/obj/helicon_bf_tb +$$(echo $$run | sed 's/,/ +/g') +period_ns=0.8928 > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -q 'BENCH FAIL' && grep -q 'ERROR.*, expected [0-9a-f]' $$log; then \
	    echo "old RTL misses $$run: $$(grep -m 1 'ERROR' $$log)"; \
	    missed=$$((missed + 1)); \
	  else \
	    echo "old RTL does not miss $$run: $$(tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "old RTL missed $$missed of $(words $(ECO_OLD_RUNS)) runs"; \
	test $$missed -eq $(words $(ECO_OLD_RUNS))

# shadow eps registers and the nets they are formed from in a routed netlist or DEF
eco-find:
	$(PYTHON) eco/find_eps_logic.py $(ECO_NETLIST)

# Metal-only change on the release layout. The start tree is read only; the change, its
# layout, timing and hand-off views go to a tree of their own. The start files are hashed with
# each stage's inputs but are no prerequisite, so that make never rebuilds the released layout.
ECO_START_BUILD ?= $(BUILD)
ECO_LAYOUT      ?= build/$(DESIGN)_eco
ECO_START       ?= $(ECO_START_BUILD)/final/$(DESIGN).odb
ECO_START_DEF   ?= $(ECO_START:.odb=.def)
ECO_CHANGES     ?= $(ECO_LAYOUT)/eps_changes.txt
ECO_DEF         := $(ECO_LAYOUT)/final/$(DESIGN).def

eco_changes_inputs = eco/find_eps_logic.py $(ECO_START_DEF)
eco_final_inputs = flow/eco_change.tcl flow/settings.tcl tools/tools.mk $(ECO_START) $(ECO_CHANGES)
eco_gds_inputs = scripts/merge_gds.py $(ECO_DEF)
eco_timing_inputs = flow/timing.tcl flow/settings.tcl $(ECO_LAYOUT)/final/$(DESIGN).odb $(SDC_FILES)
eco_handoff_inputs = flow/handoff.tcl flow/abstract.tcl flow/settings.tcl $(ECO_LAYOUT)/final/$(DESIGN).odb \
  $(SDC_FILES)
ECO_STAGES = changes final gds timing handoff

.PHONY: eco-changes eco-layout eco-gds eco-timing eco-handoff eco-check-spares eco-wires
.PRECIOUS: $(ECO_LAYOUT)/%.inputs

$(patsubst %,$(ECO_LAYOUT)/%.inputs,$(ECO_STAGES)): $(ECO_LAYOUT)/%.inputs: FORCE \
    $$(filter-out $(ECO_START) $(ECO_START_DEF),$$(eco_$$*_inputs))
	@test -f $(ECO_START) -a -f $(ECO_START_DEF) || { echo "eco: no start layout $(ECO_START)"; exit 1; }
	@mkdir -p $(ECO_LAYOUT)
	@sha256sum $(eco_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $*: inputs changed, rebuilding"; fi

eco-changes: $(ECO_CHANGES)
eco-layout: $(ECO_LAYOUT)/final/$(DESIGN).odb
eco-gds: $(ECO_LAYOUT)/final/$(DESIGN).gds
eco-timing: $(ECO_LAYOUT)/timing/summary.txt
eco-handoff: $(ECO_LAYOUT)/handoff/$(DESIGN).lef

# spare cells nearest the five reset pins, and the connections that make the change
$(ECO_CHANGES): $(ECO_LAYOUT)/changes.inputs
	$(PYTHON) eco/find_eps_logic.py $(ECO_START_DEF) --changes $@.new 2>&1 | tee $(ECO_LAYOUT)/find_eps_logic.log
	mv $@.new $@

$(ECO_LAYOUT)/final/$(DESIGN).odb: $(ECO_LAYOUT)/final.inputs
	@mkdir -p $(ECO_LAYOUT)/final
	ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES) BUILD=$(ECO_LAYOUT) THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) -log $(ECO_LAYOUT)/final/eco_change.log flow/eco_change.tcl

$(ECO_DEF): $(ECO_LAYOUT)/final/$(DESIGN).odb ;

$(ECO_LAYOUT)/final/$(DESIGN).gds: $(ECO_LAYOUT)/gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_DEF) $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' \
	  2>&1 | tee $(ECO_LAYOUT)/final/merge_gds.log

$(ECO_LAYOUT)/timing/summary.txt: $(ECO_LAYOUT)/timing.inputs
	@mkdir -p $(ECO_LAYOUT)/timing
	rm -f $@
	for mode in func shift; do for corner in SS TT FF; do \
	  BUILD=$(ECO_LAYOUT) TIMING_MODE=$$mode TIMING_CORNER=$$corner THREADS=$(PNR_THREADS) $(PNR_CMD) \
	    -log $(ECO_LAYOUT)/timing/$${mode}_$$corner.log flow/timing.tcl || exit 1; \
	  cat $(ECO_LAYOUT)/timing/$${mode}_$$corner.txt >> $@.new; \
	done; done
	mv $@.new $@
	cat $@

$(ECO_LAYOUT)/handoff/$(DESIGN).lef: $(ECO_LAYOUT)/handoff.inputs
	@mkdir -p $(ECO_LAYOUT)/handoff
	for corner in SS FF TT; do \
	  BUILD=$(ECO_LAYOUT) HANDOFF_CORNER=$$corner HANDOFF_MODE=func THREADS=$(PNR_THREADS) $(PNR_CMD) \
	    -log $(ECO_LAYOUT)/handoff/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	BUILD=$(ECO_LAYOUT) HANDOFF_CORNER=TT HANDOFF_MODE=shift THREADS=$(PNR_THREADS) $(PNR_CMD) \
	  -log $(ECO_LAYOUT)/handoff/handoff_shift.log flow/handoff.tcl

# nets and layers that the change rerouted, and a check that cells, pins and grid stayed
eco-wires: $(ECO_DEF)
	$(PYTHON) eco/compare_wires.py $(ECO_START_DEF) $(ECO_DEF) --tech $(TECH_LEF) \
	  2>&1 | tee $(ECO_LAYOUT)/final/compare_wires.log

# the spare check on the changed layout, where two spares are now in use
eco-check-spares: $(ECO_DEF)
	$(MAKE) check_spares LAYOUT_DEF=$(ECO_DEF)

# The patched RTL, synthesized in the copy, and the proof of the changed layout against it. The
# proof runs in the copy, whose design.json names the patched sources.
.PHONY: eco-synth eco-equiv
eco-synth:
	$(MAKE) -C $(ECO_COPY) synth

eco-equiv: $(ECO_DEF)
	$(MAKE) -C $(ECO_COPY) check_equiv LAYOUT_DEF=$(abspath $(ECO_DEF)) \
	  CHECKS_BUILD=$(abspath $(ECO_LAYOUT))/checks

# setup and hold into the shadow eps registers, before and after the change
.PHONY: eco-eps-timing
eco-eps-timing: $(ECO_LAYOUT)/timing/summary.txt
	for tree in $(ECO_START_BUILD) $(ECO_LAYOUT); do for corner in SS TT FF; do \
	  BUILD=$$tree TIMING_LABEL=$$(basename $$tree) TIMING_CORNER=$$corner THREADS=$(PNR_THREADS) \
	    $(PNR_CMD) -log $(ECO_LAYOUT)/timing/eps_$$(basename $$tree)_$$corner.log eco/eps_timing.tcl || exit 1; \
	done; done
	cat $(ECO_LAYOUT)/timing/eps_*.log | grep '^eps_timing:'

# The layouts as the copy's sign-off runs read them. The changed layout is copied into the copy's
# build, where a fault run rebuilds it in its own copy; the release layout is linked, and only read.
ECO_COPY_LAYOUT = $(ECO_COPY)/build/$(DESIGN)_eco
ECO_COPY_START  = $(ECO_COPY)/build/start
.PHONY: eco-stage
eco-stage: $(ECO_DEF) $(ECO_LAYOUT)/final/$(DESIGN).gds
	rm -rf $(ECO_COPY_LAYOUT) $(ECO_COPY_START)
	mkdir -p $(ECO_COPY_LAYOUT)
	cp -r $(ECO_LAYOUT)/final $(ECO_COPY_LAYOUT)/
	ln -s $(abspath $(ECO_START_BUILD)) $(ECO_COPY_START)
	@echo "eco-stage: $(ECO_LAYOUT)/final copied to $(ECO_COPY_LAYOUT), $(ECO_COPY_START) links to $(ECO_START_BUILD)"

# The sign-off command's checks of the changed layout, run in the patched copy.
ECO_SIGNOFF_ONLY ?= frozen,routing,equiv
ECO_SIGNOFF_JOBS ?= 2
.PHONY: eco-layout-signoff
eco-layout-signoff: eco-stage
	mkdir -p build/reports
	cd $(ECO_COPY) && $(SIGNOFF) run signoff/helicon_bf_eco.toml --only $(ECO_SIGNOFF_ONLY) \
	  --out $(CURDIR)/build/reports/eco_layout -j $(ECO_SIGNOFF_JOBS) 2>&1 | tee $(CURDIR)/build/reports/eco_layout.log; \
	  exit $${PIPESTATUS[0]}

# The project's own checks on the changed layout, run in the patched copy, whose RTL, synthesized
# netlist and equivalence hints are the patched ones. The floorplan is the start's, which the
# change keeps.
ECO_CHECKS_VARS = LAYOUT_DEF=$(abspath $(ECO_DEF)) LAYOUT_SPEF=$(abspath $(ECO_LAYOUT))/final/$(DESIGN).spef \
  FLOORPLAN_DEF=$(abspath $(ECO_START_BUILD))/floorplan/$(DESIGN).def \
  SCAN_CHAINS=$(abspath $(ECO_LAYOUT))/final/scan_chains.tsv \
  CHECKS_BUILD=$(abspath $(ECO_LAYOUT))/checks/final HANDOFF=$(abspath $(ECO_LAYOUT))/handoff

.PHONY: eco-checks eco-signoff-run eco-release eco-record eco-record-rows signoff-eco
eco-checks:
	@mkdir -p build/reports
	status=0; \
	$(MAKE) -C $(ECO_COPY) -k checks $(ECO_CHECKS_VARS) 2>&1 | tee build/reports/eco_checks.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	echo "checks: make ended with status $$status" | tee -a build/reports/eco_checks.log; \
	exit $$status

# The whole sign-off run of signoff/helicon_bf_eco.toml in the patched copy, and its release run.
ECO_SIGNOFF_FLAGS ?=
define eco_signoff_run
	@mkdir -p build/reports
	cd $(ECO_COPY) && $(SIGNOFF) run signoff/helicon_bf_eco.toml $(1) \
	  --out $(CURDIR)/build/reports/$(2) -j $(SIGNOFF_JOBS) 2>&1 | tee $(CURDIR)/build/reports/$(2).log; \
	  exit $${PIPESTATUS[0]}
endef

eco-signoff-run: eco-stage
	$(call eco_signoff_run,$(ECO_SIGNOFF_FLAGS),eco_signoff)

eco-release: eco-stage
	$(call eco_signoff_run,--release,eco_release)

# After a run with ECO_SIGNOFF_FLAGS=--record, take its rows of runs/signoff.csv from the copy
# into the tree, leaving the release's rows as they are.
eco-record-rows:
	@test -f $(ECO_COPY)/runs/signoff.csv || { echo "eco-record-rows: no $(ECO_COPY)/runs/signoff.csv"; exit 1; }
	@grep -q '^helicon_bf_eco,' $(ECO_COPY)/runs/signoff.csv \
	  || { echo "eco-record-rows: the copy's runs/signoff.csv has no helicon_bf_eco row"; exit 1; }
	{ grep -v '^helicon_bf_eco,' runs/signoff.csv; grep '^helicon_bf_eco,' $(ECO_COPY)/runs/signoff.csv; } \
	  > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv
	@echo "eco-record-rows: $$(grep -c '^helicon_bf_eco,' runs/signoff.csv) rows of helicon_bf_eco in runs/signoff.csv"

# sign-off record of the change's release run
ECO_RECORD_RUN ?= eco_release
ECO_RECORD_NAME ?= $(ECO_RECORD_RUN)
eco-record:
	$(PYTHON) scripts/signoff_record.py build/reports/$(ECO_RECORD_RUN)/report.json \
	  build/reports/$(ECO_RECORD_RUN).log build/reports/eco_checks.log --run $(ECO_RECORD_NAME) \
	  --commit $$(git rev-parse --short HEAD) --output doc/signoff_record_eco.rst

# Release 1.2.1 from a tree whose build holds release 1.2: the patched copy, the probe of its lock,
# its synthesis and other sizes, the change on the release layout, its GDS, timing, views and
# changed masks, then the whole sign-off run and the project's checks. Both run, and the target
# fails when either does.
signoff-eco: handoff
	$(MAKE) eco-copy
	$(MAKE) eco-lock-probe
	$(MAKE) eco-synth
	$(MAKE) eco-lanes
	$(MAKE) eco-changes eco-layout eco-gds eco-timing eco-handoff eco-masks
	status=0; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# GDS layers that the change alters, against the release GDS, and the sign-off DRC windows (22 by
# 14) that the changed shapes touch; fails on any cell or instance
# other than the router's vias that differs
.PHONY: eco-masks
eco-masks: $(ECO_LAYOUT)/final/$(DESIGN).gds
	$(PYTHON_EXE) eco/compare_masks.py $(ECO_START_BUILD)/final/$(DESIGN).gds $< \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --windows 22 14 2>&1 | tee $(ECO_LAYOUT)/final/compare_masks.log
