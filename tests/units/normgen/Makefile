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

.PHONY: all rng vectors icdf q21 normgen event gates broken clean
all: rng icdf q21 normgen broken

include $(ROOT)/tools/tools.mk

rng:
	mkdir -p $(BUILD)
	$(VERILATOR) $(FLAGS) --top-module tb_ng_rng --Mdir $(BUILD)/rng $(ROOT)/rtl/mcg_ng_rng.sv tb_ng_rng.sv
	$(BUILD)/rng/Vtb_ng_rng

vectors:
	$(PYTHON) vectors.py $(BUILD)/vectors --seed $(SEED)

icdf: vectors
	$(VERILATOR) $(FLAGS) --top-module tb_ng_icdf --Mdir $(BUILD)/icdf -I$(BUILD)/vectors \
	  $(ROOT)/models/fakeram7_128x64.sv $(ROOT)/rtl/mcg_sram_128x64.sv $(ROOT)/rtl/mcg_ng_icdf.sv tb_ng_icdf.sv
	$(BUILD)/icdf/Vtb_ng_icdf +vectors=$(BUILD)/vectors +table=$(TABLE)

q21: vectors
	$(VERILATOR) $(FLAGS) --top-module tb_ng_q21 --Mdir $(BUILD)/q21 -I$(BUILD)/vectors \
	  $(ROOT)/rtl/mcg_ng_q21.sv tb_ng_q21.sv
	$(BUILD)/q21/Vtb_ng_q21 +vectors=$(BUILD)/vectors

normgen: vectors
	$(VERILATOR) $(FLAGS) --top-module tb_normgen --Mdir $(BUILD)/normgen -I$(BUILD)/vectors \
	  $(MODELS) $(RTL) tb_normgen.sv
	$(BUILD)/normgen/Vtb_normgen +vectors=$(BUILD)/vectors +table=$(TABLE) +seed=$(SEED)

# the same bench in four states in the event simulator
event: vectors
	mkdir -p $(BUILD)/event
	cd $(BUILD)/event && $(call event_sim,tb_normgen,$(SEED),$(BUILD)/vectors,$(MODELS) $(RTL) $(CURDIR)/tb_normgen.sv,\
	  +vectors=$(BUILD)/vectors +table=$(TABLE))

# The same bench on a synthesized netlist: make gates NETLIST=path/to/netlist.v
# Cells are renamed to the kit's RVT models, which share their functions. Flip-flops come from
# the flow's dff.v and the clock gate from the project's model, because Verilator cannot run
# the kit's UDP tables.
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
gates: vectors
	test -n "$(NETLIST)" && test -f "$(NETLIST)"
	mkdir -p $(BUILD)/gates
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' -e 's/ICGx2_ASAP7_75t_R /ICGx2_ASAP7_75t_L /' \
	  $(NETLIST) > $(BUILD)/gates/netlist.v
	$(VERILATOR) $(FLAGS) -Wno-lint -Wno-style --x-initial unique --x-assign unique -CFLAGS -O1 \
	  --top-module tb_normgen --Mdir $(BUILD)/gates/obj -I$(BUILD)/vectors \
	  $(addprefix $(CELLS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
	  SIMPLE_RVT_TT_201020.v) $(CELLS)/dff.v $(MODELS) $(BUILD)/gates/netlist.v tb_normgen.sv
	$(BUILD)/gates/obj/Vtb_normgen +vectors=$(BUILD)/vectors +table=$(TABLE) +seed=$(SEED) +verilator+rand+reset+2

clean:
	rm -rf $(BUILD)

# The benches must reject each of these broken copies of the generator: a lane served every
# three cycles, tbl_busy blind to words in flight, the factor sums never cleared, four credits
# per lane instead of 16, context words taken while their lane has words in flight, the two
# innermost tail segments merged, and FP32 ties rounded away from zero.
BROKEN := cooldown busy clear credits hold
broken: $(addprefix broken-,$(BROKEN)) broken-segment broken-rounding

broken-segment: vectors
	mkdir -p $(BUILD)/$@
	sed -e "s/if (distance < 31'd4) begin/if (distance < 31'd2) begin/" $(ROOT)/rtl/mcg_ng_icdf.sv > $(BUILD)/$@/mcg_ng_icdf.sv
	! cmp -s $(ROOT)/rtl/mcg_ng_icdf.sv $(BUILD)/$@/mcg_ng_icdf.sv
	$(VERILATOR) $(FLAGS) --top-module tb_ng_icdf --Mdir $(BUILD)/$@/obj -I$(BUILD)/vectors \
	  $(ROOT)/models/fakeram7_128x64.sv $(ROOT)/rtl/mcg_sram_128x64.sv $(BUILD)/$@/mcg_ng_icdf.sv tb_ng_icdf.sv \
	  > $(BUILD)/$@/build.log
	@if $(BUILD)/$@/obj/Vtb_ng_icdf +vectors=$(BUILD)/vectors +table=$(TABLE) > $(BUILD)/$@/run.log 2>&1; then \
	  echo "$@: bench passed a broken inverse CDF"; exit 1; fi
	@grep -m 3 ERROR $(BUILD)/$@/run.log | sed "s/^/  $@ as expected: /"
	@echo "$@: rejected as it should be"

broken-rounding: vectors
	mkdir -p $(BUILD)/$@
	sed -e "s/guard && (sticky || normalized_1\[WIDTH-24\])/guard/" $(ROOT)/rtl/mcg_ng_q21.sv > $(BUILD)/$@/mcg_ng_q21.sv
	! cmp -s $(ROOT)/rtl/mcg_ng_q21.sv $(BUILD)/$@/mcg_ng_q21.sv
	$(VERILATOR) $(FLAGS) --top-module tb_ng_q21 --Mdir $(BUILD)/$@/obj -I$(BUILD)/vectors \
	  $(BUILD)/$@/mcg_ng_q21.sv tb_ng_q21.sv > $(BUILD)/$@/build.log
	@if $(BUILD)/$@/obj/Vtb_ng_q21 +vectors=$(BUILD)/vectors > $(BUILD)/$@/run.log 2>&1; then \
	  echo "$@: bench passed a broken converter"; exit 1; fi
	@grep -m 3 ERROR $(BUILD)/$@/run.log | sed "s/^/  $@ as expected: /"
	@echo "$@: rejected as it should be"

broken-cooldown: EDIT := s/cooldown\[l\] <= 2'd3;/cooldown[l] <= 2'd2;/
broken-cooldown: FILE := mcg_ng_ctrl.sv
broken-busy: EDIT := s/started != 4'd0 || pipeline_count != 6'd0/started != 4'd0/
broken-busy: FILE := mcg_ng_ctrl.sv
broken-clear: EDIT := s/assign first = in_underlying == 3'd0;/assign first = 1'b0;/
broken-clear: FILE := mcg_ng_corr.sv
broken-credits: EDIT := s/localparam int CREDITS = 16;/localparam int CREDITS = 4;/
broken-credits: FILE := mcg_ng_ctrl.sv
broken-hold: EDIT := s/assign word_ready = command || in_flight\[word_lane\] == 4'd0;/assign word_ready = 1'b1;/
broken-hold: FILE := mcg_ng_ctrl.sv

broken-%: vectors
	mkdir -p $(BUILD)/$@
	sed -e "$(EDIT)" $(ROOT)/rtl/$(FILE) > $(BUILD)/$@/$(FILE)
	! cmp -s $(ROOT)/rtl/$(FILE) $(BUILD)/$@/$(FILE)
	$(VERILATOR) $(FLAGS) --top-module tb_normgen --Mdir $(BUILD)/$@/obj -I$(BUILD)/vectors \
	  $(MODELS) $(filter-out %/$(FILE),$(RTL)) $(BUILD)/$@/$(FILE) tb_normgen.sv > $(BUILD)/$@/build.log
	@if $(BUILD)/$@/obj/Vtb_normgen +vectors=$(BUILD)/vectors +table=$(TABLE) +seed=$(SEED) \
	  > $(BUILD)/$@/run.log 2>&1; then echo "$@: bench passed a broken generator"; exit 1; fi
	@grep -m 3 ERROR $(BUILD)/$@/run.log | sed "s/^/  $@ as expected: /"
	@echo "$@: rejected as it should be"
