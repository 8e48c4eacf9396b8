# helicon-bf checks of the project's own

# layout under check, the final one unless LAYOUT_STAGE names another
LAYOUT_STAGE ?= final
LAYOUT_DEF ?= $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).def
LAYOUT_SPEF ?= $(wildcard $(BUILD)/$(LAYOUT_STAGE)/$(DESIGN).spef)
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
SCAN_CHAINS ?= $(BUILD)/scan/scan_chains.tsv
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
CHECKS_BUILD ?= $(BUILD)/checks/$(LAYOUT_STAGE)
LAYOUT_NETLIST ?= $(CHECKS_BUILD)/$(DESIGN).v
HANDOFF ?= $(BUILD)/handoff

# The timing checks run in the session that STA_CMD starts. The slew check starts one more
# for each mode and corner, from the command it finds in TIMING_CMD.
STA_RUN = DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) THREADS=$(STA_THREADS) \
          TIMING_CMD='$(STA_CMD)' $(STA_CMD)

# Stop with a plain message when no timing command is set, because the shell would otherwise
# try to run the script itself and fail with a permission error.
timing_command_given = @test -n '$(strip $(STA_CMD))' \
  || { echo "$@: FAIL STA_CMD names no timing command"; exit 1; }

# The kit has cell models under RVT names alone, so each file is copied under the LVT and SLVT
# names that the netlists use. Its primitives are guarded, so the second copy skips them.
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
             asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CELL_MODELS = $(CHECKS_BUILD)/cells/cells.f

.PHONY: checks check_vt_share check_utilization check_accumulator_slack check_clock_slew \
        check_scan_shift check_reset check_equiv layout_netlist check_lef_tracks check_liberty_ports \
        check_flat_timing check_spares check_gating check_lvs_netlist check_port_reference

checks: check_vt_share check_utilization check_accumulator_slack check_clock_slew \
        check_scan_shift check_reset check_equiv check_lef_tracks check_liberty_ports check_flat_timing \
        check_spares check_gating check_lvs_netlist check_port_reference

check_vt_share:
	$(PYTHON) scripts/check_vt_share.py $(LAYOUT_DEF)

check_utilization:
	$(PYTHON) scripts/check_utilization.py $(LAYOUT_DEF) $(FLOORPLAN_DEF)

check_spares:
	$(PYTHON) scripts/check_spares.py $(LAYOUT_DEF) flow/settings.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Clock gates of the enabled register banks, in the synthesized netlist before scan, from the
# functions of the cells in the Liberty files that synthesis reads
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBERTY = $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(NLDM_DIR)/$(macro).lib)
GATING_REPORT ?= $(BUILD)/checks/gating/report.txt

check_gating:
	@mkdir -p $(dir $(GATING_REPORT))
	$(PYTHON) scripts/check_gating.py $(SYNTH_NETLIST) --liberty $(SYNTH_LIBERTY) --report $(GATING_REPORT)

# the hand-off's LVS netlist against the layout under check
check_lvs_netlist:
	$(LVS_NETLIST_CHECK) $(LAYOUT_DEF) $(HANDOFF)/$(DESIGN)_lvs.v

# The register that each hand-off constraint file counts the port budgets from, against the one
# that sign-off's timing picked at TT in the whole sign-off run
SIGNOFF_TIMING ?= $(REPORTS)/signoff/timing

check_port_reference:
	$(PYTHON) scripts/check_port_reference.py $(HANDOFF) $(SIGNOFF_TIMING)

check_accumulator_slack:
	$(timing_command_given)
	$(STA_RUN) scripts/check_accumulator_slack.tcl

check_clock_slew:
	$(timing_command_given)
	$(STA_RUN) scripts/check_clock_slew.tcl

# Write the netlist of the layout afresh on every run. The checks take the layout as it stands,
# so no prerequisite may lead make into rebuilding a layout stage.
layout_netlist:
	@mkdir -p $(dir $(LAYOUT_NETLIST))
	@test -f $(LAYOUT_DEF) || { echo "no layout $(LAYOUT_DEF)"; exit 1; }
	$(timing_command_given)
	printf '%s\n' 'source flow/settings.tcl' 'read_views' 'read_def $(LAYOUT_DEF)' 'write_verilog $(LAYOUT_NETLIST).new' \
	  | THREADS=$(STA_THREADS) $(STA_CMD) /dev/stdin > $(LAYOUT_NETLIST).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_NETLIST).log; exit 1; }
	mv $(LAYOUT_NETLIST).new $(LAYOUT_NETLIST)

$(CELL_MODELS): $(addprefix $(KIT_MODEL_DIR)/,$(KIT_MODELS))
	@mkdir -p $(@D)
	@rm -f $@
	for vt in L SL; do \
	  for file in $(KIT_MODELS); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(KIT_MODEL_DIR)/$$file > $(@D)/$${vt}_$$file || exit 1; \
	    echo $(abspath $(@D))/$${vt}_$$file >> $@; \
	  done; \
	done

check_scan_shift: layout_netlist $(CELL_MODELS)
	$(PYTHON) tests/scan/run_scan.py $(LAYOUT_NETLIST) $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	  --build $(CHECKS_BUILD)/scan --simulator '$(SIM_CMD)'

# the RTL, the synthesized netlist and the layout's, each from X
check_reset: layout_netlist $(CELL_MODELS)
	$(PYTHON) tests/reset/run_reset.py rtl --cells $(CELL_MODELS) \
	  --build $(CHECKS_BUILD)/reset/rtl --simulator '$(SIM_CMD)'
	$(PYTHON) tests/reset/run_reset.py $(SYNTH_NETLIST) --cells $(CELL_MODELS) \
	  --build $(CHECKS_BUILD)/reset/synth --simulator '$(SIM_CMD)'
	$(PYTHON) tests/reset/run_reset.py $(LAYOUT_NETLIST) --cells $(CELL_MODELS) \
	  --build $(CHECKS_BUILD)/reset/layout --simulator '$(SIM_CMD)'

# The proof of the whole block rarely ends without the inner stages of synthesis as hints.
EQUIV_HINTS ?= $(wildcard $(BUILD)/synth/stages)

check_equiv: layout_netlist
	$(EQUIV_CMD) $(LAYOUT_NETLIST) $(CHECKS_BUILD)/equiv $(if $(EQUIV_HINTS),--hints $(EQUIV_HINTS))

# The chip runs its sample distribution bus on every third M7 track over the block, from the
# first track of the block's own grid.
RESERVED_LAYER ?= M7
RESERVED_OFFSET ?= 0.016
RESERVED_EVERY ?= 3
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check_lef_tracks:
	$(PYTHON) scripts/check_lef_tracks.py $(HANDOFF)/$(DESIGN).lef --tech $(TECH_LEF) \
	  --layer $(RESERVED_LAYER) --offset $(RESERVED_OFFSET) --every $(RESERVED_EVERY) --macro $(DESIGN)

# Each corner's model against the block, in sessions of one corner each.
LIBERTY_CORNERS ?= SS TT FF

check_liberty_ports:
	$(timing_command_given)
	HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(CHECKS_BUILD)/liberty_ports LIBERTY_CORNERS='$(LIBERTY_CORNERS)' \
	  THREADS=$(STA_THREADS) TIMING_CMD='$(STA_CMD)' $(STA_CMD) scripts/check_liberty_ports.tcl

# The netlist as the chip times it flat, from Liberty and each corner's SPEF without LEF, in
# sessions of one corner each.
FLAT_CORNERS ?= SS TT FF

check_flat_timing:
	$(timing_command_given)
	HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(CHECKS_BUILD)/flat_timing FLAT_CORNERS='$(FLAT_CORNERS)' \
	  THREADS=$(STA_THREADS) TIMING_CMD='$(STA_CMD)' $(STA_CMD) scripts/check_flat_timing.tcl
