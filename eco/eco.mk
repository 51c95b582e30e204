# Hold ECO on the routed top (release 1.1, and the two-pipe derivative with VARIANT=p2)
#
#   make eco-budgets   port budgets of the start layout, hold only, on the flow's own extraction
#   make eco           the ECO on the routed top: database, DEF, netlist, SPEF, GDS and picture
#   make check-eco-script  the ECO on start tables that it must refuse
#
# The start is the routed top that make builds as before (build/mcg_top, or
# build/mcg_top_p2); the ECO writes to build/mcg_top_eco1 (build/mcg_top_p2_eco1),
# and its sign-off is signoff/mcg_top_eco1.toml (signoff/mcg_top_p2_eco1.toml). The
# partitions are not touched. This file is read twice: at the Makefile's top, for
# the budget sessions, and in the top level's own setting, for the ECO stage.

STAMP ?= python3 flow/stamp.py
ECO_TOP = $(or $(LEVEL),$(RUN_TOP))
ECO_NAME = $(ECO_TOP)_eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_BUDGET_DIR = $(ECO_DIR)/start_budgets
ECO_PINS = $(ECO_BUDGET_DIR)/pins.tsv

ifeq ($(LEVEL),)

# The routed layout that a level is signed off and handed off from: the ECO's for
# a top, the flow's own for a partition.
layout_dir = $(BUILD)/$(if $(filter mcg_top mcg_top_p2,$(1)),$(1)_eco1,$(1))

.PHONY: eco-budgets eco FORCE

eco: eco-budgets
	$(MAKE) --no-print-directory LEVEL=$(ECO_TOP) eco

eco-budgets: $(ECO_PINS)

# The start layout as the flow wrote it, every level: netlist and the flow's own
# extraction, which the ECO's margin allows for.
ECO_START_LAYOUTS = $(foreach level,$(RUN_LEVELS),$(level):$(call run_build_dir,$(level))/final.v:$(call run_build_dir,$(level))/final.spef)
ECO_START_FILES = $(foreach level,$(RUN_LEVELS),$(call run_build_dir,$(level))/final.v $(call run_build_dir,$(level))/final.spef)
ECO_BUDGET_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS FF,eco-budget-session-$(mode)-$(corner)))
eco_mode = $(word 1,$(subst -, ,$*))
eco_corner = $(word 2,$(subst -, ,$*))
eco_budget_dir = $(ECO_BUDGET_DIR)/$(eco_mode)_$(eco_corner)

$(ECO_BUDGET_DIR)/start.stamp: FORCE
	@$(STAMP) $@ $(ECO_START_FILES) scripts/port_budgets.tcl scripts/port_budgets.py constraints/mcg_top.func.sdc \
	  constraints/mcg_top.shift.sdc $(foreach level,$(RUN_LANE) $(RUN_GENERATOR),signoff/$(level).toml)

# The report fails while any pin is short, which is what the ECO is for: the pin
# list is written all the same, and the ECO rejects any other fault in it.
$(ECO_PINS): $(ECO_BUDGET_DIR)/start.stamp
	@rm -rf $(ECO_BUDGET_DIR)/*_* $@
	-@$(MAKE) --no-print-directory -k -j4 THREADS=1 $(ECO_BUDGET_SESSIONS)
	python3 scripts/port_budgets.py --hold-only --sessions $(ECO_BUDGET_DIR) --config signoff \
	  --def $(BUILD)/$(ECO_TOP)/final.def --instances $(FLAT_INSTANCES) --out $(ECO_BUDGET_DIR)/port_budgets.rst \
	  --pins $@.new > $(ECO_BUDGET_DIR)/port_budgets.log; \
	  status=$$?; tail -12 $(ECO_BUDGET_DIR)/port_budgets.log; \
	  test -s $@.new || { echo "eco-budgets: no pin list was written (exit $$status)"; exit 1; }
	mv $@.new $@

FORCE:

# Self-test of the ECO script on the routed start, each on a start table of
# tests/cases/eco that it must refuse: a table cut short, a fault that a hold
# cell cannot mend (a net without parasitics), and a pin 20 ps short with a guard of -30 ps, so that the
# trial takes a cell too small and only the check on the extracted layout can
# catch it, which must then write nothing.
ECO_SELF_TEST = $(CHECKS_DIR)/eco_self_test

# $(1) case, $(2) text that the ECO's log must hold, $(3) settings
define eco_must_fail
	@rm -rf $(ECO_SELF_TEST)/$(1) && mkdir -p $(ECO_SELF_TEST)/$(1)
	@$(3) $(MAKE) --no-print-directory LEVEL=mcg_top ECO_DIR=$(ECO_SELF_TEST)/$(1) ECO_PINS=tests/cases/eco/$(1).tsv \
	  $(ECO_SELF_TEST)/$(1)/10_final.odb > $(ECO_SELF_TEST)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(ECO_SELF_TEST)/$(1)/eco.log; then \
	    tail -20 $(ECO_SELF_TEST)/$(1).log; echo "check-eco-script: expected a failure with '$(2)'"; exit 1; fi
	@test ! -e $(ECO_SELF_TEST)/$(1)/final.def || { echo "check-eco-script: $(1) wrote final.def"; exit 1; }
	@echo "rejected as expected: $(2)"
endef

.PHONY: check-eco-script
check-eco-script:
	$(call eco_must_fail,cut_short,it was cut short,)
	$(call eco_must_fail,foreign_fault,has a fault that this ECO does not mend,)
	$(call eco_must_fail,short_pin,the ECO misses its margin; nothing is written,ECO_GUARD_PS=-30)

eco-budget-session-%: $(SEQ_COPIES)
	@mkdir -p $(eco_budget_dir)
	@FLAT_TOP=$(ECO_TOP) FLAT_MODULE=mcg_top FLAT_MODE=$(eco_mode) FLAT_CORNER=$(eco_corner) FLAT_SDC=constraints/mcg_top.$(eco_mode).sdc \
	  FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_TYPICAL_MACROS="$(PARTITION_MACROS)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  FLAT_LEFS="$(TIMING_LEFS)" FLAT_LIBS="$(call timing_libs,$(eco_corner))" BUDGET_REPORT=$(eco_budget_dir) \
	  BUDGET_LAYOUTS="$(ECO_START_LAYOUTS)" BUDGET_SIDES=min \
	  $(FLAT_TIMING_CMD) scripts/port_budgets.tcl > $(eco_budget_dir)/session.log 2>&1; status=$$?; \
	  grep -h "^BUDGET\|^Error" $(eco_budget_dir)/session.log || tail -5 $(eco_budget_dir)/session.log; exit $$status

else ifeq ($(DESIGN),mcg_top)

.PHONY: eco

LAYOUT_DIR = $(ECO_DIR)
LAYOUT_NAME = build/$(ECO_NAME)

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

$(ECO_DIR)/eco.stamp: $(RESULTS_DIR)/10_final.stamp FORCE
	@$(STAMP) $@ $< $(ECO_PINS) eco/eco.mk eco/hold_eco.tcl tools/eco_stage.tcl flow/common.tcl flow/scenes.tcl

$(ECO_DIR)/10_final.odb: $(ECO_DIR)/eco.stamp $(RESULTS_DIR)/10_final.odb $(RESULTS_DIR)/final.spef
	@test -s $(ECO_PINS) || { echo "$(ECO_PINS) is missing: run make eco-budgets"; exit 1; }
	rm -f $(ECO_DIR)/10_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	RESULTS_DIR=$(ECO_DIR) ECO_START=$(RESULTS_DIR)/10_final.odb ECO_START_SPEF=$(RESULTS_DIR)/final.spef \
	  ECO_PINS=$(ECO_PINS) $(call run_eco,eco/hold_eco.tcl,eco)
	@grep "^ECO: added\|^ECO: rerouted\|^ECO: margin" $(ECO_DIR)/eco.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/10_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) $(filter %.lef,$(PARTITION_VIEWS)) --cells $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-datatype $(GDS_PIN_DATATYPE) --out $@ \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# the hand-off's abstract and view constraints, from the ECO's database
$(ECO_DIR)/$(DESIGN).lef: $(ECO_DIR)/10_final.odb flow/routed_abstract.tcl
	$(call run_pnr_in,flow/routed_abstract.tcl,11_abstract,$(ECO_DIR))

$(ECO_DIR)/views.sdc: $(SDC_FILE)
	grep -v set_driving_cell $< > $@

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 DEF_FILE=$< IMAGE_FILE=$(abspath $@) openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_DIR)/final_picture.log 2>&1 || { tail -20 $(ECO_DIR)/final_picture.log; exit 1; }

endif
