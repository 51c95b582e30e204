# Tool invocations for the flow targets of the Makefile
THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# synthesis: gatesyn, one level at a time
SYNTH_CMD = gatesyn --run-record $(RESULTS_DIR)/1_synth.record.json tools/synth.tcl

define run_synth
	mkdir -p $(RESULTS_DIR)
	THREADS=$(THREADS) SIGNOFF_SDC_DIR=/opt/signoff \
	  $(SYNTH_CMD) > $(RESULTS_DIR)/1_synth.log 2>&1 \
	  || { tail -40 $(RESULTS_DIR)/1_synth.log; exit 1; }
endef

# place and route: laypnr runs the OpenROAD scripts of flow/ through tools/pnr_stage.tcl,
# which picks the run's own end checks, with the threads fixed so runs repeat exactly.
# --no-guess stops a stage at whatever laypnr would drop or guess, such as a constraint
# that matches nothing. The turned SRAMs are placed on the flow's own grid, so the
# note that place_macro cannot snap them (MPL-0036) is let pass. At the top, scan_en
# is held low by case analysis at the partitions' pins, where their timing views can't
# follow the constant inside (STA-3793): the views keep the scan paths, which is the
# safe side, so that note is let pass too.
PNR_CMD = laypnr --no-guess --allow MPL-0036 --allow STA-3793 -threads $(THREADS) -no_splash -exit

# $(1) stage script, $(2) log name
define run_pnr
	THREADS=$(THREADS) PNR_STAGE=$(2) PNR_SCRIPT=$(1) \
	  $(PNR_CMD) -log $(RESULTS_DIR)/$(2).log tools/pnr_stage.tcl > /dev/null 2>&1 \
	  || { tail -40 $(RESULTS_DIR)/$(2).log; exit 1; }
endef

# Hand-off timing views: the same, through a wrapper that has the timer take a gate's
# inputs that carry one signal one by one, as the sign-off's timer does. The stage
# wrapper itself is an input of every stage's stamp, so it stays as it is.
define run_handoff_view
	THREADS=$(THREADS) PNR_STAGE=$(2) PNR_SCRIPT=$(1) \
	  $(PNR_CMD) -log $(RESULTS_DIR)/$(2).log tools/handoff_stage.tcl > /dev/null 2>&1 \
	  || { tail -40 $(RESULTS_DIR)/$(2).log; exit 1; }
endef

# equivalence: placed netlist against the RTL, run in the real folder with the
# inputs one folder below, since eqcheck refuses links and inputs beside itself.
# The folder is the level's own, as a derivative shares its module's name, and the
# reference is read with the level's RTL defines, as synthesis read them.
EQ_DIR = $(realpath $(BUILD))/$(LEVEL)/eqcheck

define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 flow/remove_ports.py $(RESULTS_DIR)/placed.v $(DESIGN) $(SCAN_OUTPUTS) > $(EQ_DIR)/in/net.v
	cp -r $(RESULTS_DIR)/1_synth.stages $(EQ_DIR)/in/stages
	python3 tools/eqcheck_job.py --top $(DESIGN) --wall $(EQCHECK_WALL_S) --threads $(THREADS) \
	  --libs "$(LIB_FILES) $(MACRO_LIB_FILES)" --clock clk --constant $(SCAN_ENABLE)=0 --reset rst_n=0 \
	  --ignored $(TAP_CELL_NAME) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; test $$status -eq 0
endef

# scan shift: Poppy in four states without timing, the netlists having no time unit
SCAN_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  --seed 1 --top {top} -f {files}

# unit benches: Poppy in four states, $(1) top, $(2) seed, $(3) include folder,
# $(4) sources, $(5) plusargs
event_sim = poppy sim --top $(1) --seed $(2) -I$(3) $(4) $(5)

# Flat timing of the sign-off scripts runs in sta, which gives the sign-off command's
# slack. laypnr's own timer read the lane's setup at SS 11 ps low, and openroad leaves
# the nets that cross a partition's edge partly without parasitics.
FLAT_TIMING_CMD = sta -threads $(THREADS) -no_splash -exit

# clock arrival on the flow's routed databases, which only laypnr reads
CLOCK_TIMING_CMD = laypnr -threads $(THREADS) -no_splash -exit

# the cells of each stage database, for the count of what the layout adds
STAGE_QUERY_CMD = laypnr -threads $(THREADS) -no_splash -exit

# Port timing of the hand-off views runs in sta, like flat timing, so that the
# level's side of the comparison is the sign-off command's slack.
VIEW_TIMING_CMD = sta -threads $(THREADS) -no_splash -exit

# netlist of the hand-off written afresh from the routed database, which only
# laypnr reads
HANDOFF_DB_CMD = laypnr -threads $(THREADS) -no_splash -exit

# Hold ECO on the routed top: laypnr through tools/eco_stage.tcl, which sets the
# final stage's end-of-run checks. $(1) ECO script, $(2) log name
define run_eco
	THREADS=$(THREADS) PNR_STAGE=$(2) PNR_SCRIPT=$(1) \
	  $(PNR_CMD) -log $(ECO_DIR)/$(2).log tools/eco_stage.tcl > /dev/null 2>&1 \
	  || { tail -40 $(ECO_DIR)/$(2).log; exit 1; }
endef

# A stage script on a database in another folder than the level's own, such as the
# hold ECO's: $(1) stage script, $(2) log and stage name, $(3) folder
define run_pnr_in
	RESULTS_DIR=$(3) THREADS=$(THREADS) PNR_STAGE=$(2) PNR_SCRIPT=$(1) \
	  $(PNR_CMD) -log $(3)/$(2).log tools/pnr_stage.tcl > /dev/null 2>&1 \
	  || { tail -40 $(3)/$(2).log; exit 1; }
endef
