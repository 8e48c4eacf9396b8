# Damaged loading factor patch

ECO_BUILD    ?= build/eco
ECO_COPY     ?= $(ECO_BUILD)/patched
ECO_OLD      ?= $(ECO_BUILD)/old_rtl
ECO_JOBS     ?= 4
ECO_OLD_RUNS ?= test=eps test=range
ECO_PATCHES  := $(abspath $(sort $(wildcard eco/patches/*.diff)))
ECO_NETLIST  ?= build/helicon_bf/final/helicon_bf.v
ECO_REF      ?= HEAD
ECO_HEAD     := $(shell git rev-parse --short $(ECO_REF))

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

eco-copy:
	$(call eco_unpack,$(ECO_COPY),$(ECO_PATCHES))
	@echo "patched copy in $(ECO_COPY)"

# model self-checks in the copy, stored cases against the patched generator included
eco-model:
	cd $(ECO_COPY) && $(PYTHON) model/test_model.py

eco-unit:
	$(MAKE) -C $(ECO_COPY) unit-front-input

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
