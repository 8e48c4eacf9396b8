# Front-end unit benches

FRONT_DIR   := tests/unit/front
FRONT_BUILD ?= build/unit/front
FRONT_SEED  ?= 1
VERILATOR   ?= verilator

FRONT_BENCHES := common sram input regfile_1 regfile_2 regfile_3 frame_1 frame_2 frame_3

.PHONY: unit-front $(addprefix unit-front-,$(FRONT_BENCHES))

unit-front: $(addprefix unit-front-,$(FRONT_BENCHES))

# The kit clock gate has no model of its own in the kit, so the benches bring one.
FRONT_CELLS   := rtl/hbf_pkg.sv rtl/hbf_clock_gate.sv rtl/hbf_en_reg.sv $(FRONT_DIR)/ICGx1_ASAP7_75t_L.sv
FRONT_COMMON  := $(FRONT_CELLS) rtl/hbf_reset_sync.sv $(FRONT_DIR)/tb_common.sv
FRONT_SRAM    := $(FRONT_CELLS) $(wildcard rtl/hbf_sram_*.sv) $(wildcard models/*.sv) $(FRONT_DIR)/tb_sram.sv
FRONT_INPUT   := $(FRONT_CELLS) rtl/hbf_reset_sync.sv rtl/hbf_sram_fifo.sv rtl/hbf_input_stage.sv \
                 models/fakeregfile_64x64.sv $(FRONT_DIR)/tb_input_stage.sv
FRONT_REGFILE := $(FRONT_CELLS) rtl/hbf_regfile.sv $(FRONT_DIR)/tb_regfile.sv
FRONT_FRAME   := $(FRONT_CELLS) rtl/hbf_frame_seq.sv $(FRONT_DIR)/tb_frame_seq.sv

# build and run one bench: name, top module, files, LANES
define front_bench
$(FRONT_BUILD)/$(1)/bench: $(3)
	@mkdir -p $(FRONT_BUILD)/$(1)
	@echo "build $(1)"
	@$(VERILATOR) --binary --timing -j 2 -Wno-fatal -DHBF_LANES=$(4) --top-module $(2) \
	  --Mdir $(FRONT_BUILD)/$(1) -o bench $(3) > $(FRONT_BUILD)/$(1)/build.log 2>&1 \
	  || { cat $(FRONT_BUILD)/$(1)/build.log; exit 1; }

unit-front-$(1): $(FRONT_BUILD)/$(1)/bench
	@echo "run $(1)"
	@$(FRONT_BUILD)/$(1)/bench +verilator+seed+$(FRONT_SEED) +verilator+quiet | tee $(FRONT_BUILD)/$(1)/run.log
	@tail -n 1 $(FRONT_BUILD)/$(1)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$$$'
endef

$(eval $(call front_bench,common,tb_common,$(FRONT_COMMON),2))
$(eval $(call front_bench,sram,tb_sram,$(FRONT_SRAM),2))
$(eval $(call front_bench,input,tb_input_stage,$(FRONT_INPUT),2))
$(foreach lanes,1 2 3,$(eval $(call front_bench,regfile_$(lanes),tb_regfile,$(FRONT_REGFILE),$(lanes))))
$(foreach lanes,1 2 3,$(eval $(call front_bench,frame_$(lanes),tb_frame_seq,$(FRONT_FRAME),$(lanes))))
