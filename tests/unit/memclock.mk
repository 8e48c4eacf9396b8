# Memory clock gating bench

MEMCLOCK_DIR   := tests/unit/memclock
MEMCLOCK_BUILD ?= build/unit/memclock
MEMCLOCK_RTL   ?= rtl
MEMCLOCK_SEED  ?= 1

# The kit clock gate has no model in the kit, so the bench takes the front-end benches' one.
MEMCLOCK_SOURCES = $(MEMCLOCK_RTL)/hbf_pkg.sv \
                   $(filter-out $(MEMCLOCK_RTL)/hbf_pkg.sv,$(sort $(wildcard $(MEMCLOCK_RTL)/*.sv))) \
                   $(sort $(wildcard models/*.sv)) tests/unit/front/ICGx1_ASAP7_75t_L.sv \
                   $(MEMCLOCK_DIR)/tb_memclock.sv

.PHONY: memclock-unit

$(MEMCLOCK_BUILD)/bench: $(MEMCLOCK_SOURCES)
	@mkdir -p $(MEMCLOCK_BUILD)
	@echo "memclock: building from $(MEMCLOCK_RTL)"
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DHBF_LANES=2 \
	  --top-module tb_memclock --Mdir $(MEMCLOCK_BUILD)/obj -o ../bench $(MEMCLOCK_SOURCES) \
	  > $(MEMCLOCK_BUILD)/build.log 2>&1 || { tail -n 30 $(MEMCLOCK_BUILD)/build.log; exit 1; }

# Pass only on a clean exit whose last line counts no failure.
memclock-unit: $(MEMCLOCK_BUILD)/bench
	@echo "memclock: running"
	@$(MEMCLOCK_BUILD)/bench +verilator+seed+$(MEMCLOCK_SEED) +verilator+quiet > $(MEMCLOCK_BUILD)/run.log 2>&1; \
	  status=$$?; cat $(MEMCLOCK_BUILD)/run.log; \
	  test $$status -eq 0 && tail -n 1 $(MEMCLOCK_BUILD)/run.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "memclock: FAILED, see $(MEMCLOCK_BUILD)/run.log"; exit 1; }
