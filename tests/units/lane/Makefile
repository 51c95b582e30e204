# Lane test: make -C tests/units/lane
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/units
SEED ?= 1
VERILATOR ?= verilator
PYTHON ?= python3
RTL_DIR ?= $(ROOT)/rtl

RTL := $(addprefix $(RTL_DIR)/,mcg_pkg.sv mcg_skid.sv mcg_icg.sv mcg_sram_256x128.sv mcg_sram_64x256.sv \
  mcg_fp32_fma.sv mcg_fma_pipe.sv mcg_fp32_zq.sv mcg_fp32_i2f.sv mcg_fp32_fix64.sv mcg_exp32.sv \
  mcg_lane_ctrl.sv mcg_lane_nrmbuf.sv mcg_lane_path.sv mcg_lane_mul.sv mcg_lane_score.sv mcg_lane_payoff.sv \
  mcg_lane_emit.sv mcg_lane.sv)
MODELS := $(ROOT)/models/ICGx2_ASAP7_75t_L.sv $(ROOT)/models/fakeram_256x128.sv $(ROOT)/models/fakeram7_64x256.sv
FLAGS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j 2

.PHONY: all clean
all:
	mkdir -p $(BUILD)
	$(PYTHON) vectors.py $(BUILD)/vectors --seed $(SEED)
	$(VERILATOR) $(FLAGS) --top-module tb_lane --Mdir $(BUILD)/sim -I$(BUILD)/vectors \
	  $(MODELS) $(RTL) tb_lane.sv
	cd $(BUILD)/vectors && $(BUILD)/sim/Vtb_lane +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)
