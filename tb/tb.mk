# helicon-bf testbench runs

TB_LANES   ?= 2
TB_BUILD   ?= build/tb/lanes$(TB_LANES)
TB_THREADS ?= 2
TB_PERIOD  ?= 0.8928

# Sign-off models kit cells from Liberty, so the clock gate cell needs a
# behavioural model here
TB_CELLS   ?= tests/unit/front/ICGx1_ASAP7_75t_L.sv

TB_SOURCES ?= rtl/hbf_pkg.sv $(filter-out rtl/hbf_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard models/*.sv)) $(TB_CELLS) tb/helicon_bf_tb.sv

# One run a word, its plusargs joined by commas
TB_RUNS ?= test=workload test=lines test=range test=short test=singular \
           test=stalls,seed=1 test=stalls,case=lines,seed=2 test=gaps,seed=3 \
           test=reset test=reset_cycles test=eps

# Frame length and output interval for the other sizes
TB_INTERVAL_1 = 256
TB_INTERVAL_3 = 86
TB_SIZE_ARGS = $(if $(TB_INTERVAL_$(TB_LANES)),+sample_period=$(TB_INTERVAL_$(TB_LANES)) \
               +expect_interval=$(TB_INTERVAL_$(TB_LANES)))

TB_BINARY = $(TB_BUILD)/obj/helicon_bf_tb

.PHONY: tb tb-build

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TB_THREADS) \
	  -DHBF_LANES=$(TB_LANES) --top-module helicon_bf_tb \
	  -Mdir $(TB_BUILD)/obj -o helicon_bf_tb $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/build.log; exit 1; }

# Run every entry and judge it as sign-off does, by its last bench line
tb: $(TB_BINARY)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(TB_SIZE_ARGS) +period_ns=$(TB_PERIOD)"; \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(TB_BINARY) $$args > $$log 2>&1; \
	  status=$$?; \
	  hundredths=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'PASS  %-32s %4d.%02d s\n' $$run $$((hundredths / 100)) $$((hundredths % 100)); \
	  else \
	    printf 'FAIL  %-32s %4d.%02d s  %s\n' $$run $$((hundredths / 100)) $$((hundredths % 100)) "$$(grep -m 1 -e ERROR -e '%Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0
