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

# synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(BUILD)/synth/synth.log

# layout stages, each from the checkpoint of the one before
$(BUILD)/%/$(DESIGN).odb: $(BUILD)/%.inputs
	@mkdir -p $(BUILD)/$*
	NETLIST=$(BUILD)/synth/$(DESIGN).v THREADS=$(PNR_THREADS) $(PNR_CMD) -log $(BUILD)/$*/$*.log flow/$*.tcl
