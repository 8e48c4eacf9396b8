# Covariance, sliding-sum and converter unit benches

COV_BUILD  ?= build/unit/cov
COV_LANES  ?= 1 2 3
COV_CASES  ?= lines short singular range stress
COV_GAPS   ?= 0 40
COV_PYTHON ?= python3

COV_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

COV_COMMON = rtl/hbf_pkg.sv rtl/hbf_en_reg.sv rtl/hbf_clock_gate.sv \
             tests/unit/front/ICGx1_ASAP7_75t_L.sv tests/unit/cov/tb_frames.sv
COV_UNIT   = rtl/hbf_cov_schedule.sv rtl/hbf_cov_lane.sv rtl/hbf_cov_unit.sv
COV_CHAIN  = $(COV_UNIT) rtl/hbf_slide_schedule.sv rtl/hbf_slide_queue.sv rtl/hbf_slide.sv \
             rtl/hbf_sram_ring.sv rtl/hbf_sram_sum.sv models/fakeram_256x64.sv \
             models/fakeram7_128x64.sv rtl/hbf_fp_pack.sv rtl/hbf_fp_mul.sv rtl/hbf_fp_add.sv \
             rtl/hbf_fp_from_int.sv rtl/hbf_convert.sv

.PHONY: cov-test cov-schedule
.PRECIOUS: $(COV_BUILD)/lanes%/tb_cov/tb $(COV_BUILD)/lanes%/tb_chain/tb \
          $(COV_BUILD)/lanes%/vectors/covariance/count.hex

cov-test: cov-schedule $(addprefix cov-lanes-,$(COV_LANES))
	@echo "cov: all unit benches passed"

cov-schedule:
	$(COV_PYTHON) scripts/cov_schedule.py --check

COV_VECTOR_INPUTS = tests/unit/cov/gen_vectors.py model/hbf_model.py model/hbf_fp.py \
                    $(foreach case,$(COV_CASES),tests/cases/$(case)/in.hex)

$(COV_BUILD)/lanes%/vectors/covariance/count.hex: $(COV_VECTOR_INPUTS)
	$(COV_PYTHON) tests/unit/cov/gen_vectors.py $(COV_BUILD)/lanes$*/vectors --lanes $*

$(COV_BUILD)/lanes%/tb_cov/tb: $(COV_COMMON) $(COV_UNIT) tests/unit/cov/tb_cov.sv
	mkdir -p $(COV_BUILD)/lanes$*
	$(COV_VERILATOR) +define+HBF_LANES=$* --top-module tb_cov -Mdir $(COV_BUILD)/lanes$*/tb_cov \
	  -o tb $(COV_COMMON) $(COV_UNIT) tests/unit/cov/tb_cov.sv > $(COV_BUILD)/lanes$*/tb_cov.build.log \
	  || (tail -20 $(COV_BUILD)/lanes$*/tb_cov.build.log; exit 1)

$(COV_BUILD)/lanes%/tb_chain/tb: $(COV_COMMON) $(COV_CHAIN) tests/unit/cov/tb_chain.sv
	mkdir -p $(COV_BUILD)/lanes$*
	$(COV_VERILATOR) +define+HBF_LANES=$* --top-module tb_chain -Mdir $(COV_BUILD)/lanes$*/tb_chain \
	  -o tb $(COV_COMMON) $(COV_CHAIN) tests/unit/cov/tb_chain.sv > $(COV_BUILD)/lanes$*/tb_chain.build.log \
	  || (tail -20 $(COV_BUILD)/lanes$*/tb_chain.build.log; exit 1)

cov-lanes-%: $(COV_BUILD)/lanes%/vectors/covariance/count.hex $(COV_BUILD)/lanes%/tb_cov/tb \
             $(COV_BUILD)/lanes%/tb_chain/tb
	@for gap in $(COV_GAPS); do \
	  tests/unit/cov/run_bench.sh $(COV_BUILD)/lanes$*/covariance-gap$$gap.log \
	    $(COV_BUILD)/lanes$*/tb_cov/tb +vectors=$(COV_BUILD)/lanes$*/vectors/covariance \
	    +gap=$$gap || exit 1; \
	  for case in $(COV_CASES); do \
	    tests/unit/cov/run_bench.sh $(COV_BUILD)/lanes$*/$$case-gap$$gap.log \
	      $(COV_BUILD)/lanes$*/tb_chain/tb +vectors=$(COV_BUILD)/lanes$*/vectors/$$case \
	      +gap=$$gap || exit 1; \
	  done; \
	done
