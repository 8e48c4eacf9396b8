# FP arithmetic and output stage unit benches

FP_BUILD ?= build/unit/fp
FP_PYTHON ?= python3
FP_VERILATOR ?= verilator --binary --timing -j 2
FP_CELL_MODELS ?= tests/unit/front/ICGx1_ASAP7_75t_L.sv

FP_CORE := rtl/hbf_fp_pack.sv rtl/hbf_clock_gate.sv $(FP_CELL_MODELS)
FP_OUTPUT_SOURCES := rtl/hbf_pkg.sv $(FP_CORE) rtl/hbf_fp_mul.sv rtl/hbf_fp_add.sv \
                     rtl/hbf_en_reg.sv rtl/hbf_output_stage.sv tests/unit/fp/output_stage_tb.sv

# Build a bench, run it from the project root and pass only on a clean summary line
# $(1) bench, $(2) sources, $(3) run options
define fp_bench
	@mkdir -p $(FP_BUILD)
	@echo "building $(1)"
	@$(FP_VERILATOR) --top-module $(1) -Mdir $(FP_BUILD)/$(1) -o sim $(2) \
	  > $(FP_BUILD)/$(1).build.log 2>&1 || { cat $(FP_BUILD)/$(1).build.log; exit 1; }
	@$(FP_BUILD)/$(1)/sim +verilator+quiet $(3) | tee $(FP_BUILD)/$(1).log
	@tail -n 1 $(FP_BUILD)/$(1).log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "$(1): FAILED"; exit 1; }
endef

.PHONY: fp-unit fp-seed-table fp-mul fp-add fp-from-int fp-rsqrt fp-output

fp-unit: fp-seed-table fp-mul fp-add fp-from-int fp-rsqrt fp-output

fp-seed-table:
	$(FP_PYTHON) scripts/gen_seed_table.py --check

fp-mul:
	$(call fp_bench,fp_mul_tb,$(FP_CORE) rtl/hbf_fp_mul.sv tests/unit/fp/fp_mul_tb.sv,)

fp-add:
	$(call fp_bench,fp_add_tb,$(FP_CORE) rtl/hbf_fp_add.sv tests/unit/fp/fp_add_tb.sv,)

fp-from-int:
	$(call fp_bench,fp_from_int_tb,$(FP_CORE) rtl/hbf_fp_from_int.sv tests/unit/fp/fp_from_int_tb.sv,)

fp-rsqrt:
	$(call fp_bench,fp_rsqrt_tb,$(FP_CORE) rtl/hbf_fp_seed_table.sv rtl/hbf_fp_rsqrt.sv \
	  tests/unit/fp/fp_rsqrt_tb.sv,)

fp-output:
	@mkdir -p $(FP_BUILD)
	$(FP_PYTHON) tests/unit/fp/output_vectors.py $(FP_BUILD)/output_stage.hex
	$(call fp_bench,output_stage_tb,$(FP_OUTPUT_SOURCES),+vectors=$(FP_BUILD)/output_stage.hex)
