# Register clock gate duty on the workload

GATE_DUTY_DIR     := tests/unit/gateduty
GATE_DUTY_BUILD   ?= build/gateduty
GATE_DUTY_THREADS ?= 3
GATE_DUTY_RUN     ?= +test=workload

# register power and count of release 1.1's sign-off power report (run r20), workload at TT
GATE_DUTY_REGISTER_MW ?= 15.41
GATE_DUTY_REGISTERS   ?= 17775

# the testbench's own sources and gate model, with the counters bound into every bank
GATE_DUTY_SOURCES = $(filter-out tb/helicon_bf_tb.sv,$(TB_SOURCES)) $(GATE_DUTY_DIR)/hbf_gate_duty.sv \
                    tb/helicon_bf_tb.sv

.PHONY: gate-duty

$(GATE_DUTY_BUILD)/obj/helicon_bf_tb: $(GATE_DUTY_SOURCES)
	@mkdir -p $(GATE_DUTY_BUILD)
	@echo "gate-duty: building with $(GATE_DUTY_THREADS) threads"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(GATE_DUTY_THREADS) \
	  -DHBF_LANES=$(TB_LANES) --top-module helicon_bf_tb \
	  -Mdir $(GATE_DUTY_BUILD)/obj -o helicon_bf_tb $(GATE_DUTY_SOURCES) > $(GATE_DUTY_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(GATE_DUTY_BUILD)/build.log; exit 1; }

# Keep the counts only from a run that the testbench passed. The counters print after the
# verdict, so the verdict is searched for and not taken from the last line.
gate-duty: $(GATE_DUTY_BUILD)/obj/helicon_bf_tb
	@echo "gate-duty: running $(GATE_DUTY_RUN)"
	@$(GATE_DUTY_BUILD)/obj/helicon_bf_tb $(GATE_DUTY_RUN) $(TB_SIZE_ARGS) +period_ns=$(TB_PERIOD) \
	  > $(GATE_DUTY_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(GATE_DUTY_BUILD)/run.log \
	     || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(GATE_DUTY_BUILD)/run.log; then \
	    tail -n 20 $(GATE_DUTY_BUILD)/run.log; echo "gate-duty: FAIL, see $(GATE_DUTY_BUILD)/run.log"; exit 1; \
	  fi
	@echo "gate-duty: $$(grep '^FIGURE cycles' $(GATE_DUTY_BUILD)/run.log), BENCH PASS"
	@$(PYTHON) scripts/gate_duty.py $(GATE_DUTY_BUILD)/run.log --output $(GATE_DUTY_BUILD)/gate_duty.txt \
	  --register-mw $(GATE_DUTY_REGISTER_MW) --registers $(GATE_DUTY_REGISTERS)

# Pipeline stage duty on the workload: every clock gate's open cycles, and the load cycles of
# the pipeline groups that stay ungated, against synthesis's register record
STAGE_DUTY_BUILD     ?= build/stageduty
STAGE_DUTY_REGISTERS ?= $(BUILD)/synth/registers.tsv
STAGE_DUTY_SOURCES    = $(filter-out tb/helicon_bf_tb.sv,$(TB_SOURCES)) $(GATE_DUTY_DIR)/hbf_stage_duty.sv \
                        tb/helicon_bf_tb.sv

.PHONY: stage-duty

$(STAGE_DUTY_BUILD)/obj/helicon_bf_tb: $(STAGE_DUTY_SOURCES)
	@mkdir -p $(STAGE_DUTY_BUILD)
	@echo "stage-duty: building with $(GATE_DUTY_THREADS) threads"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(GATE_DUTY_THREADS) \
	  -DHBF_LANES=$(TB_LANES) --top-module helicon_bf_tb \
	  -Mdir $(STAGE_DUTY_BUILD)/obj -o helicon_bf_tb $(STAGE_DUTY_SOURCES) > $(STAGE_DUTY_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(STAGE_DUTY_BUILD)/build.log; exit 1; }

stage-duty: $(STAGE_DUTY_BUILD)/obj/helicon_bf_tb
	@echo "stage-duty: running $(GATE_DUTY_RUN)"
	@$(STAGE_DUTY_BUILD)/obj/helicon_bf_tb $(GATE_DUTY_RUN) $(TB_SIZE_ARGS) +period_ns=$(TB_PERIOD) \
	  > $(STAGE_DUTY_BUILD)/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(STAGE_DUTY_BUILD)/run.log \
	     || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(STAGE_DUTY_BUILD)/run.log; then \
	    tail -n 20 $(STAGE_DUTY_BUILD)/run.log; echo "stage-duty: FAIL, see $(STAGE_DUTY_BUILD)/run.log"; exit 1; \
	  fi
	@echo "stage-duty: $$(grep '^FIGURE cycles' $(STAGE_DUTY_BUILD)/run.log), BENCH PASS"
	@$(PYTHON) scripts/stage_duty.py $(STAGE_DUTY_BUILD)/run.log $(STAGE_DUTY_REGISTERS) \
	  --output $(STAGE_DUTY_BUILD)/stage_duty.txt
