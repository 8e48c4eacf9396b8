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

# hold repair at the fast corner alone, in each mode, on the routed layout
ECO_HOOKS = tools/hooks/eco_hold.tcl
export ECO_HOOKS
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco.inputs
	@mkdir -p $(BUILD)/eco
	for mode in func shift; do \
	  ECO_MODE=$$mode THREADS=$(PNR_THREADS) $(PNR_CMD) -log $(BUILD)/eco/eco_$$mode.log flow/eco.tcl || exit 1; \
	done

# timing of the final layout, one mode and corner a session as sign-off reads it
$(BUILD)/timing/summary.txt: $(BUILD)/timing.inputs
	@mkdir -p $(BUILD)/timing
	rm -f $@
	for mode in func shift; do for corner in SS TT FF; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner THREADS=$(PNR_THREADS) $(PNR_CMD) \
	    -log $(BUILD)/timing/$${mode}_$$corner.log flow/timing.tcl || exit 1; \
	  cat $(BUILD)/timing/$${mode}_$$corner.txt >> $@.new; \
	done; done
	mv $@.new $@
	cat $@

# equivalence of the last netlist with the RTL
EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 3600
EQUIV_CMD = $(PYTHON) tools/equiv/run_equiv.py --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# timing sessions of the layout checks
STA_THREADS ?= 3
STA_TOOL = $(PNR_TOOL)
STA_CMD = $(STA_TOOL) -threads $(STA_THREADS) -no_init -no_splash -exit

# hand-off views, one corner a session, since a session with several gives the fast view the
# slow clock-to-output; TT comes last and also writes the abstract, netlist and constraints
$(BUILD)/handoff/$(DESIGN).lef: $(BUILD)/handoff.inputs
	@mkdir -p $(BUILD)/handoff
	for corner in SS FF TT; do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=func THREADS=$(PNR_THREADS) $(PNR_CMD) -log $(BUILD)/handoff/handoff_$$corner.log \
	    flow/handoff.tcl || exit 1; \
	done
	HANDOFF_CORNER=TT HANDOFF_MODE=shift THREADS=$(PNR_THREADS) $(PNR_CMD) -log $(BUILD)/handoff/handoff_shift.log flow/handoff.tcl

