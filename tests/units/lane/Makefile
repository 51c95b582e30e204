# Lane test: make -C tests/units/lane (both pipe counts), or make run FMA_PIPES=1
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane/units
SEED ?= 1
FMA_PIPES ?= 2
VERILATOR ?= verilator
PYTHON ?= python3
RTL_DIR ?= $(ROOT)/rtl

RUN_DIR := $(BUILD)/pipes$(FMA_PIPES)
PKG := $(RUN_DIR)/mcg_pkg.sv
RTL := $(addprefix $(RTL_DIR)/,mcg_skid.sv mcg_icg.sv mcg_sram_256x128.sv mcg_sram_64x256.sv \
  mcg_fp32_fma.sv mcg_fma_pipe.sv mcg_fp32_zq.sv mcg_fp32_i2f.sv mcg_fp32_fix64.sv mcg_exp32.sv \
  mcg_lane_ctrl.sv mcg_lane_nrmbuf.sv mcg_lane_path.sv mcg_lane_mul.sv mcg_lane_score.sv mcg_lane_payoff.sv \
  mcg_lane_emit.sv mcg_lane.sv)
MODELS := $(ROOT)/models/ICGx2_ASAP7_75t_L.sv $(ROOT)/models/fakeram_256x128.sv $(ROOT)/models/fakeram7_64x256.sv
FLAGS := --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -Wno-INITIALDLY -j 2

.PHONY: all run gates clean
all:
	$(MAKE) run FMA_PIPES=2
	$(MAKE) run FMA_PIPES=1

# the package is copied with the pipe count under test
run:
	mkdir -p $(RUN_DIR)
	sed 's/parameter int FMA_PIPES = [0-9]*;/parameter int FMA_PIPES = $(FMA_PIPES);/' $(RTL_DIR)/mcg_pkg.sv > $(PKG)
	grep -q 'FMA_PIPES = $(FMA_PIPES);' $(PKG)
	$(PYTHON) vectors.py $(BUILD)/vectors --seed $(SEED)
	$(VERILATOR) $(FLAGS) --top-module tb_lane --Mdir $(RUN_DIR)/sim -I$(BUILD)/vectors \
	  $(MODELS) $(PKG) $(RTL) tb_lane.sv
	cd $(BUILD)/vectors && $(RUN_DIR)/sim/Vtb_lane +verilator+seed+$(SEED)

# The same bench on a synthesized netlist: make gates NETLIST=path/to/netlist.v
# Cells are renamed to the kit's RVT models, which share their functions. Flip-flops come from
# the flow's dff.v and the clock gate from the project's model, because Verilator cannot run
# the kit's UDP tables. The netlist has the pipe count of rtl/mcg_pkg.sv.
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATES_DIR := $(BUILD)/gates
gates:
	test -n "$(NETLIST)" && test -f "$(NETLIST)"
	mkdir -p $(GATES_DIR)
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' -e 's/ICGx2_ASAP7_75t_R /ICGx2_ASAP7_75t_L /' \
	  $(NETLIST) > $(GATES_DIR)/netlist.v
	$(PYTHON) vectors.py $(BUILD)/vectors --seed $(SEED)
	$(VERILATOR) $(FLAGS) -Wno-lint -Wno-style --x-initial unique --x-assign unique -CFLAGS -O1 -DGATES \
	  --top-module tb_lane --Mdir $(GATES_DIR)/obj -I$(BUILD)/vectors \
	  $(addprefix $(CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
	  SIMPLE_RVT_TT_201020.v) $(CELLS)/dff.v $(MODELS) $(RTL_DIR)/mcg_pkg.sv $(GATES_DIR)/netlist.v tb_lane.sv
	cd $(BUILD)/vectors && $(GATES_DIR)/obj/Vtb_lane +verilator+seed+$(SEED) +verilator+rand+reset+2

clean:
	rm -rf $(BUILD)
