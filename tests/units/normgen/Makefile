# Normal generator unit tests: make -C tests/units/normgen
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/normgen/units
SEED ?= 1
VERILATOR ?= verilator
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/,mcg_skid.sv mcg_icg.sv mcg_sram_128x64.sv mcg_ng_rng.sv mcg_ng_icdf.sv \
  mcg_ng_q21.sv mcg_ng_corr.sv mcg_ng_ctrl.sv mcg_normgen.sv)
MODELS := $(ROOT)/models/fakeram7_128x64.sv $(ROOT)/models/ICGx2_ASAP7_75t_L.sv
TABLE := $(ROOT)/tests/cases/icdf_table.hex
FLAGS := --binary --timing --assert -Wno-fatal -Wno-WIDTHEXPAND -j 2

.PHONY: all rng normgen clean
all: rng normgen

rng:
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module tb_ng_rng --Mdir $(BUILD)/rng $(ROOT)/rtl/mcg_ng_rng.sv tb_ng_rng.sv
	$(BUILD)/rng/Vtb_ng_rng

normgen:
	mkdir -p $(BUILD)
	$(PYTHON) vectors.py $(BUILD)/vectors --seed $(SEED)
	$(VERILATOR) $(FLAGS) --top-module tb_normgen --Mdir $(BUILD)/normgen -I$(BUILD)/vectors \
	  $(MODELS) $(RTL) tb_normgen.sv
	$(BUILD)/normgen/Vtb_normgen +vectors=$(BUILD)/vectors +table=$(TABLE) +seed=$(SEED)

clean:
	rm -rf $(BUILD)
