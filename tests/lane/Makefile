# ===========================================================================
# Makefile  Setup lane unit test in Verilator
# ===========================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/lane/sim
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VECTORS   := $(ROOT)/tests/cases/lane/lane_vectors.hex
THREADS   ?= 4

RTL := $(ROOT)/rtl/csu_lane_pkg.sv \
       $(ROOT)/rtl/csu_clock_gate.sv \
       $(ROOT)/rtl/csu_booth_rows.sv \
       $(ROOT)/rtl/csu_csa_tree.sv \
       $(ROOT)/rtl/csu_fp_mul.sv \
       $(ROOT)/rtl/csu_fp_add.sv \
       $(ROOT)/rtl/csu_recip.sv \
       $(ROOT)/rtl/csu_tofix.sv \
       $(ROOT)/rtl/csu_fix_to_fp.sv \
       $(ROOT)/rtl/csu_area.sv \
       $(ROOT)/rtl/csu_area_to_fp.sv \
       $(ROOT)/rtl/csu_bbox.sv \
       $(ROOT)/rtl/csu_lane.sv

.PHONY: all run vectors clean

all: run

$(BUILD)/Vtb_csu_lane: $(RTL) $(ROOT)/tests/lane/tb_csu_lane.sv
	@test -f $(CELLS) || { echo "missing cell models: $(CELLS)"; exit 1; }
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --build-jobs $(THREADS) -j $(THREADS) --Mdir $(BUILD) --top-module tb_csu_lane \
	  $(RTL) $(ROOT)/tests/lane/tb_csu_lane.sv $(CELLS) -o Vtb_csu_lane > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

run: $(BUILD)/Vtb_csu_lane
	cd $(ROOT) && $(BUILD)/Vtb_csu_lane +vectors=$(VECTORS) | tee $(BUILD)/run.log
	@grep -q "csu_lane: [0-9]* passed, 0 failed" $(BUILD)/run.log

vectors:
	python3 $(ROOT)/tests/lane/gen_lane_vectors.py

clean:
	rm -rf $(BUILD)
