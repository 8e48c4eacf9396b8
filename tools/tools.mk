# Tool commands and the rules that run them

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SYNTH_CMD = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl
PNR_CMD = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

# reports of the router's own, read by the placement stage
PLACE_HOOKS = tools/hooks/place_routability.tcl
export PLACE_HOOKS

# repair on extracted wires, run by the routing stage
ROUTE_HOOKS = tools/hooks/route_repair.tcl
export ROUTE_HOOKS

# synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log

# layout stages, each from the checkpoint of the one before
$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%.inputs
	@mkdir -p $(BUILD)/$*
	NETLIST=$(BUILD)/synth/$(DESIGN).v THREADS=$(PNR_THREADS) $(PNR_CMD) -log $(BUILD)/$*/$*.log flow/$*.tcl

# Simulation from X with the kit's zero-delay cell models. The scripts fill in {top} and {files}.
SIM_THREADS ?= 3
SIM_TOOL = poppy
SIM_CMD = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top {top} -f {files}

# equivalence of the last netlist with the RTL
EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 3600
EQUIV_CMD = $(PYTHON) tools/equiv/run_equiv.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# hand-off views, one corner a session, since a session with several gives the fast view the
# slow clock-to-output; TT comes last and also writes the abstract, netlist and constraints
$(BUILD)/handoff/$(DESIGN).lef: $(BUILD)/handoff.inputs
	@mkdir -p $(BUILD)/handoff
	for corner in SS FF TT; do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=func $(PNR_CMD) -log $(BUILD)/handoff/handoff_$$corner.log \
	    flow/handoff.tcl || exit 1; \
	done
	HANDOFF_CORNER=TT HANDOFF_MODE=shift $(PNR_CMD) -log $(BUILD)/handoff/handoff_shift.log flow/handoff.tcl

