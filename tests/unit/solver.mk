# Solver program check and unit benches

SOLVER_BUILD ?= build/unit/solver
SOLVER_PYTHON ?= python3
SOLVER_VERILATOR ?= verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style
SOLVER_LANES ?= 1 2 3

SOLVER_LANE_SOURCES := rtl/hbf_pkg.sv rtl/hbf_en_reg.sv rtl/hbf_clock_gate.sv \
                       tests/unit/front/ICGx1_ASAP7_75t_L.sv rtl/hbf_fp_pack.sv rtl/hbf_fp_mul.sv \
                       rtl/hbf_fp_add.sv rtl/hbf_fp_seed_table.sv rtl/hbf_fp_rsqrt.sv \
                       rtl/hbf_sram_factor.sv models/fakeregfile_128x64.sv \
                       rtl/hbf_solver_program.sv rtl/hbf_solver_queue.sv rtl/hbf_solver_mac.sv \
                       rtl/hbf_solver_lane.sv rtl/hbf_solver_ctrl.sv \
                       tests/unit/solver/tb_solver_lane.sv
SOLVER_CTRL_SOURCES := rtl/hbf_pkg.sv rtl/hbf_en_reg.sv rtl/hbf_clock_gate.sv \
                       tests/unit/front/ICGx1_ASAP7_75t_L.sv rtl/hbf_solver_ctrl.sv \
                       tests/unit/solver/tb_solver_ctrl.sv

# Run a bench and pass only if it exits cleanly with a summary line and no failure
# $(1) log, $(2) command
define solver_run
	@$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  test $$status -eq 0 && tail -n 1 $(1) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "solver: FAILED, see $(1)"; exit 1; }
endef

.PHONY: solver-unit solver-schedule solver-lane solver-ctrl

solver-unit: solver-schedule solver-lane solver-ctrl
	@echo "solver: all unit benches passed"

solver-schedule:
	@mkdir -p $(SOLVER_BUILD)
	$(SOLVER_PYTHON) scripts/schedule.py --check --report $(SOLVER_BUILD)/schedule.rpt

solver-lane:
	@mkdir -p $(SOLVER_BUILD)
	$(SOLVER_PYTHON) tests/unit/solver/solver_windows.py $(SOLVER_BUILD)/windows.hex
	@echo "building tb_solver_lane"
	@$(SOLVER_VERILATOR) --top-module tb_solver_lane -Mdir $(SOLVER_BUILD)/tb_solver_lane -o sim \
	  $(SOLVER_LANE_SOURCES) > $(SOLVER_BUILD)/tb_solver_lane.build.log 2>&1 \
	  || { tail -20 $(SOLVER_BUILD)/tb_solver_lane.build.log; exit 1; }
	$(call solver_run,$(SOLVER_BUILD)/tb_solver_lane.log,\
	  $(SOLVER_BUILD)/tb_solver_lane/sim +verilator+quiet +windows=$(SOLVER_BUILD)/windows.hex)

solver-ctrl: $(addprefix solver-ctrl-,$(SOLVER_LANES))

solver-ctrl-%:
	@mkdir -p $(SOLVER_BUILD)
	@echo "building tb_solver_ctrl at LANES = $*"
	@$(SOLVER_VERILATOR) +define+HBF_LANES=$* --top-module tb_solver_ctrl \
	  -Mdir $(SOLVER_BUILD)/tb_solver_ctrl_$* -o sim $(SOLVER_CTRL_SOURCES) \
	  > $(SOLVER_BUILD)/tb_solver_ctrl_$*.build.log 2>&1 \
	  || { tail -20 $(SOLVER_BUILD)/tb_solver_ctrl_$*.build.log; exit 1; }
	$(call solver_run,$(SOLVER_BUILD)/tb_solver_ctrl_$*.log,\
	  $(SOLVER_BUILD)/tb_solver_ctrl_$*/sim +verilator+quiet)
