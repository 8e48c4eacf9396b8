# helicon-bf layout flow

DESIGN = helicon_bf
BUILD ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export BUILD FLOW_HOME

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC = constraints/$(DESIGN)_func.sdc
SDC_FILES = constraints/$(DESIGN)_common.sdc $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc

include tools/tools.mk

# Each stage runs again only when the contents of its inputs change.
synth_inputs = tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FILES)
floorplan_inputs = flow/floorplan.tcl flow/settings.tcl $(BUILD)/synth/$(DESIGN).v
pdn_inputs = flow/pdn.tcl flow/settings.tcl $(BUILD)/floorplan/$(DESIGN).odb
scan_inputs = flow/scan.tcl flow/settings.tcl $(BUILD)/pdn/$(DESIGN).odb
place_inputs = flow/place.tcl flow/spares.tcl flow/settings.tcl $(BUILD)/scan/$(DESIGN).odb $(SDC_FILES) $(PLACE_HOOKS)
cts_inputs = flow/cts.tcl flow/settings.tcl $(BUILD)/place/$(DESIGN).odb $(SDC_FILES)
route_inputs = flow/route.tcl flow/settings.tcl $(BUILD)/cts/$(DESIGN).odb $(SDC_FILES) $(ROUTE_HOOKS)
reference_inputs = flow/port_reference.tcl flow/settings.tcl $(BUILD)/route/$(DESIGN).def $(SDC_FILES)
PORT_REFERENCES = $(BUILD)/reference/route_ff_func.txt $(BUILD)/reference/route_ff_shift.txt
eco_inputs = flow/eco.tcl flow/settings.tcl $(BUILD)/route/$(DESIGN).odb $(SDC_FILES) $(PORT_REFERENCES) $(ECO_HOOKS)
final_inputs = flow/final.tcl flow/settings.tcl $(BUILD)/eco/$(DESIGN).odb $(SDC_FILES)
gds_inputs = scripts/merge_gds.py $(BUILD)/final/$(DESIGN).def
timing_inputs = flow/timing.tcl flow/settings.tcl $(BUILD)/final/$(DESIGN).odb $(SDC_FILES)
final_reference_inputs = flow/port_reference.tcl flow/settings.tcl $(BUILD)/final/$(DESIGN).def $(SDC_FILES)
VIEW_REFERENCES = $(BUILD)/reference/final_tt_func.txt $(BUILD)/reference/final_tt_shift.txt
handoff_inputs = flow/handoff.tcl flow/abstract.tcl flow/settings.tcl $(BUILD)/final/$(DESIGN).odb $(SDC_FILES) \
  $(VIEW_REFERENCES)

.PHONY: synth floorplan pdn scan place cts route reference eco final gds timing handoff image check_floorplan FORCE
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
reference: $(PORT_REFERENCES)
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds
timing: $(BUILD)/timing/summary.txt
handoff: $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/final/$(DESIGN).gds $(BUILD)/timing/summary.txt \
  $(BUILD)/handoff/lvs_netlist.log

# Keep the hashes and checkpoints, which make would otherwise delete as intermediate files.
.PRECIOUS: $(BUILD)/%.inputs $(BUILD)/%/$(DESIGN).odb $(BUILD)/reference/route_ff_%.txt \
  $(BUILD)/reference/final_tt_%.txt

# Write the hashes of a stage's inputs, touching the file only when they differ. A static
# pattern keeps make from refusing chains that pass two stages' hashes.
STAGES = synth floorplan pdn scan place cts route reference eco final gds timing final_reference handoff
.SECONDEXPANSION:
$(patsubst %,$(BUILD)/%.inputs,$(STAGES)): $(BUILD)/%.inputs: FORCE $$($$*_inputs)
	@mkdir -p $(BUILD)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed, rebuilding"; fi

# pictures of the placed and the final layout, reduced to a small palette for the documents
image: $(BUILD)/place/$(DESIGN).png $(BUILD)/final/$(DESIGN).png
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb scripts/layout_image.tcl
	DEF_FILE=$(BUILD)/$*/$(DESIGN).def IMAGE_FILE=$@.full.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit scripts/layout_image.tcl
	convert $@.full.png -stroke white -fill none -strokewidth 2 -draw "$$(cat $@.full.png.mvg)" -colors 64 -strip $@
	rm $@.full.png $@.full.png.mvg

# The register that sign-off's timer and extraction take as the port reference in each mode, on
# the routed layout at FF for the last hold repair, and on the final layout at TT for the
# hand-off's constraints. The sessions of one stage can run side by side.
$(BUILD)/reference/route_ff_%.txt: $(BUILD)/reference.inputs
	@mkdir -p $(BUILD)/reference
	REFERENCE_MODE=$* REFERENCE_CORNER=FF REFERENCE_STAGE=route THREADS=$(PNR_THREADS) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/port_reference.tcl 2>&1 | tee $(BUILD)/reference/route_ff_$*.log

$(BUILD)/reference/final_tt_%.txt: $(BUILD)/final_reference.inputs
	@mkdir -p $(BUILD)/reference
	REFERENCE_MODE=$* REFERENCE_CORNER=TT REFERENCE_STAGE=final THREADS=$(PNR_THREADS) \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/port_reference.tcl 2>&1 | tee $(BUILD)/reference/final_tt_$*.log

# floorplan targets, held against the placed design and its scan chains
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def $(BUILD)/scan/scan_chains.tsv

# Each layout stage writes its DEF beside its database.
$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb ;

# GDS merge of the final layout with the kit's cells; the memories have no layout in the kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3
MACROS = fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final/$(DESIGN).def $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --cells ,$(GDS_CELLS)) --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' \
	  2>&1 | tee $(BUILD)/final/merge_gds.log

# The LVS netlist is written with the other hand-off views and held to the final layout, pin by
# pin with the supplies, before the hand-off counts as done. The cell and macro LEFs give the pins
# that a supply net joins by name, such as ( * VDD ). The log is written only when the check passes,
# so a failed check runs again.
LVS_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LVS_NETLIST_CHECK = $(PYTHON) scripts/check_lvs_netlist.py $(addprefix --lef ,$(LVS_LEFS))
$(BUILD)/handoff/$(DESIGN)_lvs.v: $(BUILD)/handoff/$(DESIGN).lef ;
$(BUILD)/handoff/lvs_netlist.log: $(BUILD)/handoff/$(DESIGN)_lvs.v $(BUILD)/final/$(DESIGN).def scripts/check_lvs_netlist.py
	@rm -f $@
	$(LVS_NETLIST_CHECK) $(BUILD)/final/$(DESIGN).def $< 2>&1 | tee $@.new
	mv $@.new $@
