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
place_inputs = flow/place.tcl flow/settings.tcl $(BUILD)/scan/$(DESIGN).odb $(SDC_FILES) $(PLACE_HOOKS)

.PHONY: synth floorplan pdn scan place image check_floorplan FORCE
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Keep the hashes and checkpoints, which make would otherwise delete as intermediate files.
.PRECIOUS: $(BUILD)/%.inputs $(BUILD)/%/$(DESIGN).odb

# Write the hashes of a stage's inputs, touching the file only when they differ.
.SECONDEXPANSION:
$(BUILD)/%.inputs: FORCE $$($$*_inputs)
	@mkdir -p $(BUILD)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed, rebuilding"; fi

# picture of the placed design
image: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb scripts/layout_image.tcl
	DEF_FILE=$(BUILD)/place/$(DESIGN).def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_image.tcl

# floorplan targets, held against the placed design and its scan chains
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def $(BUILD)/scan/scan_chains.tsv
