# Negombo-MCG implementation flow
#
#   make check                   everything that CI runs
#   make place-mcg_lane          synthesis through placement and scan stitch of one level
#   make place                   all three levels, partitions first
#   make early                   sign-off's early checks on every level
#   make equivalence-mcg_lane    placed netlist against the RTL
#   make early-mcg_lane          sign-off's early checks on the placed DEF
#   make check-mcg_lane          floorplan and scan targets on the placed DEF
#   make cells-mcg_lane          cells that each stage of the layout adds, by step
#   make picture-mcg_lane        layout picture of the placed DEF
#   make run-mcg_lane SCRIPT=x   a script of one's own in the level's setting
#   make signoff                 every level to GDS, sign-off on each, and the own checks
#   make bumps                   the top's power bumps for sign-off, from its routed DEF
#   make bumps-p2                the same for the two-pipe derivative's top
#   make floorplan-routes        the floorplan note's route tables, from the routed top of BUILD at COMMIT
#   make handoff-mcg_top         GDS, LEF, Liberty per corner, netlist, SPEF and SDC of a signed-off level
#   make handoff-p2              the same for the two-pipe derivative's lane and top, with its manifest
#   make eco                     the hold ECO on the routed top (eco/), from the start layout's port budgets
#
# The tools behind each stage are set in tools/tools.mk. A stage is redone when the
# content of its inputs changes: each stage keeps a stamp that hashes its own inputs and
# the stamp of the stage before it.

BUILD ?= build
LEVELS = mcg_lane mcg_normgen mcg_top
PARTITIONS = mcg_lane mcg_normgen
# The two-pipe derivative's own layouts (make signoff-p2); its generator is the 1.x layout.
P2_LEVELS = mcg_lane_p2 mcg_top_p2
STAGES = synth floorplan power scan_swap place scan_stitch cts route final views handoff picture equivalence early check cells run

include tools/tools.mk

ifeq ($(LEVEL),)

# Sign-off and own checks run on release 1.x, or on the two-pipe derivative with
# VARIANT=p2 (make signoff-p2). Each run names its sign-off folder: the derivative's
# generator is the 1.x layout, signed off again as mcg_normgen_p2.
ifeq ($(VARIANT),p2)
RUN_LANE = mcg_lane_p2
RUN_GENERATOR = mcg_normgen_p2
RUN_TOP = mcg_top_p2
RTL_DEFINE_ARGS = --define MCG_FMA_PIPES=2
else
RUN_LANE = mcg_lane
RUN_GENERATOR = mcg_normgen
RUN_TOP = mcg_top
RTL_DEFINE_ARGS =
endif
RUN_LEVELS = $(RUN_LANE) $(RUN_GENERATOR) $(RUN_TOP)
RUN_PARTITIONS = $(RUN_LANE)=mcg_lane $(RUN_GENERATOR)=mcg_normgen
run_module = $(patsubst %_p2,%,$(1))
run_build_dir = $(BUILD)/$(if $(filter mcg_normgen_p2,$(1)),mcg_normgen,$(1))
run_layout_dir = $(if $(filter mcg_lane_p2 mcg_normgen_p2,$(1)),$(call run_build_dir,$(1)),$(call layout_dir,$(1)))

include tests/tests.mk
include tests/proofs/proofs.mk
include scripts/signoff.mk
include scripts/budgets.mk
include scripts/handoff.mk
include eco/eco.mk


.PHONY: place early bumps bumps-p2 floorplan-routes floorplan-routes-p2 $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS) $(P2_LEVELS)))

place: $(addprefix place-,$(LEVELS))

bumps: $(BUILD)/mcg_top/final.def
	python3 scripts/bumps.py --def $< --out signoff/mcg_top.bumps.toml

bumps-p2: $(BUILD)/mcg_top_p2/final.def
	python3 scripts/bumps.py --def $< --out signoff/mcg_top_p2.bumps.toml

# Route tables of the floorplan note, from the signed-off top of BUILD (the ECO's) and a simulation
# of the RTL here, which must be that of COMMIT. The outputs go to ROUTES_OUT, so
# that BUILD can be a release build that is only read.
ROUTES_OUT ?= build/routes

floorplan-routes:
	$(if $(COMMIT),,$(error floorplan-routes needs COMMIT, the commit that BUILD was made from))
	python3 scripts/count_cycles.py --build $(ROUTES_OUT)/cycles
	python3 scripts/routes.py --build $(BUILD) --def $(call layout_dir,mcg_top)/final.def --spef $(call layout_dir,mcg_top)/final.spef \
	  --cycles $(ROUTES_OUT)/cycles/probe.log --out $(ROUTES_OUT) \
	  --commit $(COMMIT) --include doc/floorplan_routes.rst

# the same tables for the derivative's routed top, from its sign-off layout (the ECO's)
floorplan-routes-p2:
	python3 scripts/count_cycles.py --define MCG_FMA_PIPES=2 --build $(BUILD)/routes_p2/cycles
	python3 scripts/routes.py --build $(BUILD) --level mcg_top_p2 --def $(call layout_dir,mcg_top_p2)/final.def \
	  --spef $(call layout_dir,mcg_top_p2)/final.spef --cycles $(BUILD)/routes_p2/cycles/probe.log --out $(BUILD)/routes_p2 \
	  --commit $(or $(COMMIT),$(shell git rev-parse --short HEAD)) --include doc/floorplan_routes_p2.rst

early: $(addprefix early-,$(LEVELS))

place-mcg_top: $(addprefix views-,$(PARTITIONS))
place-mcg_top_p2: views-mcg_lane_p2 views-mcg_normgen

$(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS) $(P2_LEVELS))):
	$(MAKE) --no-print-directory LEVEL=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

else

include flow/asap7.mk
include flow/$(LEVEL).mk

# A derivative's setting (flow/mcg_lane_p2.mk) names the module that it builds as MODULE,
# and its build folder is its own name.
DESIGN = $(or $(MODULE),$(LEVEL))
RESULTS_DIR = $(BUILD)/$(LEVEL)
STAMP = python3 flow/stamp.py
RTL_FILES := $(shell python3 flow/rtl_files.py $(DESIGN) rtl $(SYNTH_BLACKBOXES))
ifeq ($(RTL_FILES),)
$(error no RTL files found for $(DESIGN))
endif
SDC_FILE = constraints/$(DESIGN).func.sdc
SETTINGS = flow/$(DESIGN).mk flow/asap7.mk $(if $(MODULE),flow/$(LEVEL).mk)
SCAN_OUTPUTS = scan_out
# a partition's build folder: its own name, or the derivative's (PARTITION_LEVEL_mcg_lane)
partition_dir = $(BUILD)/$(or $(PARTITION_LEVEL_$(1)),$(1))
PARTITION_VIEWS = $(foreach part,$(SYNTH_BLACKBOXES),$(call partition_dir,$(part))/$(part).lef \
  $(foreach corner,$(CORNERS),$(call partition_dir,$(part))/$(part)_$(corner).lib))

export DESIGN_NAME = $(DESIGN)
export RESULTS_DIR SDC_FILE RTL_FILES PARTITION_VIEWS RTL_DEFINES

# the hold ECO on the routed top, and the top's signed-off layout
include eco/eco.mk

.PHONY: synth floorplan power scan_swap place scan_stitch cts route final views handoff picture equivalence early check cells run FORCE

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
power: $(RESULTS_DIR)/3_power.odb
scan_swap: $(RESULTS_DIR)/4_scan_swap.odb
place: $(RESULTS_DIR)/placed.def check
scan_stitch: $(RESULTS_DIR)/6_scan_stitch.odb

# synthesis
$(RESULTS_DIR)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) $(SETTINGS) tools/synth.tcl

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.stamp
	$(run_synth)
	python3 flow/netlist_stats.py $@ --top $(DESIGN) --json $(RESULTS_DIR)/1_synth.stats.json

# floorplan: die, rows, tracks, macros, pins, keep-outs and taps
$(RESULTS_DIR)/2_floorplan.stamp: $(RESULTS_DIR)/1_synth.stamp FORCE
	@$(STAMP) $@ $< $(SETTINGS) tools/pnr_stage.tcl flow/common.tcl flow/floorplan.py flow/floorplan.tcl $(filter %.lef,$(PARTITION_VIEWS))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.stamp $(RESULTS_DIR)/1_synth.v $(PARTITION_VIEWS)
	python3 flow/floorplan.py --level $(DESIGN) --netlist $(RESULTS_DIR)/1_synth.v \
	  --stats $(RESULTS_DIR)/1_synth.stats.json --out $(RESULTS_DIR)/2_floorplan.plan.tcl
	$(call run_pnr,flow/floorplan.tcl,2_floorplan)

# power grid
$(RESULTS_DIR)/3_power.stamp: $(RESULTS_DIR)/2_floorplan.stamp FORCE
	@$(STAMP) $@ $< flow/power.tcl

$(RESULTS_DIR)/3_power.odb: $(RESULTS_DIR)/3_power.stamp $(RESULTS_DIR)/2_floorplan.odb
	$(call run_pnr,flow/power.tcl,3_power)

# scan flops in place of plain ones
$(RESULTS_DIR)/4_scan_swap.stamp: $(RESULTS_DIR)/3_power.stamp FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl

$(RESULTS_DIR)/4_scan_swap.odb: $(RESULTS_DIR)/4_scan_swap.stamp $(RESULTS_DIR)/3_power.odb
	$(call run_pnr,flow/scan_swap.tcl,4_scan_swap)

# timing-driven global placement
$(RESULTS_DIR)/5_place.stamp: $(RESULTS_DIR)/4_scan_swap.stamp FORCE
	@$(STAMP) $@ $< flow/place.tcl $(filter %.lib,$(PARTITION_VIEWS))

$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/5_place.stamp $(RESULTS_DIR)/4_scan_swap.odb
	$(call run_pnr,flow/place.tcl,5_place)

# scan chains by location, then the placed DEF and netlist
$(RESULTS_DIR)/6_scan_stitch.stamp: $(RESULTS_DIR)/5_place.stamp FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl flow/report.tcl

$(RESULTS_DIR)/6_scan_stitch.odb: $(RESULTS_DIR)/6_scan_stitch.stamp $(RESULTS_DIR)/5_place.odb
	$(call run_pnr,flow/scan_stitch.tcl,6_scan_stitch)

$(RESULTS_DIR)/placed.def: $(RESULTS_DIR)/6_scan_stitch.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# clock tree, scan enable tree, and setup and hold repair at SS and FF
cts: $(RESULTS_DIR)/8_cts.odb

$(RESULTS_DIR)/8_cts.stamp: $(RESULTS_DIR)/6_scan_stitch.stamp FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/scenes.tcl flow/scan_order.tcl

$(RESULTS_DIR)/8_cts.odb: $(RESULTS_DIR)/8_cts.stamp $(RESULTS_DIR)/6_scan_stitch.odb
	$(call run_pnr,flow/cts.tcl,8_cts)

# global route, repair, detailed route and fill
route: $(RESULTS_DIR)/9_route.odb

$(RESULTS_DIR)/9_route.stamp: $(RESULTS_DIR)/8_cts.stamp FORCE
	@$(STAMP) $@ $< flow/route.tcl

$(RESULTS_DIR)/9_route.odb: $(RESULTS_DIR)/9_route.stamp $(RESULTS_DIR)/8_cts.odb
	$(call run_pnr,flow/route.tcl,9_route)

# final DEF, netlist and parasitics, then the GDS and a picture
final: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.png

$(RESULTS_DIR)/10_final.stamp: $(RESULTS_DIR)/9_route.stamp FORCE
	@$(STAMP) $@ $< flow/finish.tcl

$(RESULTS_DIR)/10_final.odb: $(RESULTS_DIR)/10_final.stamp $(RESULTS_DIR)/9_route.odb
	$(call run_pnr,flow/finish.tcl,10_final)

$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/10_final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(LEF_FILES) $(filter %.lef,$(PARTITION_VIEWS)) --cells $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --pin-datatype $(GDS_PIN_DATATYPE) --out $@ \
	  > $(RESULTS_DIR)/gds.log 2>&1 || { tail -20 $(RESULTS_DIR)/gds.log; exit 1; }

$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 DEF_FILE=$< IMAGE_FILE=$(abspath $@) openroad -no_splash -exit flow/picture.tcl \
	  > $(RESULTS_DIR)/final_picture.log 2>&1 || { tail -20 $(RESULTS_DIR)/final_picture.log; exit 1; }

# views of the partitions that the top places
$(filter-out $(RESULTS_DIR)/%,$(PARTITION_VIEWS)):
	$(MAKE) --no-print-directory LEVEL=$(word 2,$(subst /, ,$@)) views

# abstract and timing views of a partition, one session for each corner
VIEW_FILES = $(RESULTS_DIR)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(RESULTS_DIR)/$(DESIGN)_$(corner).lib)
views: $(VIEW_FILES)

$(RESULTS_DIR)/views.sdc: $(SDC_FILE)
	grep -v set_driving_cell $< > $@

# The routed views take over once a partition routes, as VIEW_SOURCE in its settings says.
ifeq ($(VIEW_SOURCE),routed)
$(RESULTS_DIR)/$(DESIGN).lef: $(RESULTS_DIR)/10_final.odb flow/routed_abstract.tcl
	$(call run_pnr,flow/routed_abstract.tcl,11_abstract)

$(RESULTS_DIR)/$(DESIGN)_%.lib: $(RESULTS_DIR)/10_final.odb $(RESULTS_DIR)/final.spef $(RESULTS_DIR)/views.sdc flow/routed_timing_view.tcl
	CORNER=$* $(call run_pnr,flow/routed_timing_view.tcl,11_timing_view_$*)
else
$(RESULTS_DIR)/$(DESIGN).lef: $(RESULTS_DIR)/6_scan_stitch.odb flow/abstract.tcl
	$(call run_pnr,flow/abstract.tcl,7_abstract)

$(RESULTS_DIR)/$(DESIGN)_%.lib: $(RESULTS_DIR)/6_scan_stitch.odb $(RESULTS_DIR)/views.sdc flow/timing_view.tcl
	CORNER=$* $(call run_pnr,flow/timing_view.tcl,7_timing_view_$*)
endif

# Hand-off timing views, written once the level is signed off, on the sign-off's
# parasitics of each corner. The flow's own views above stay as the top was placed
# with them. LAYOUT_DIR is the signed-off layout (the ECO's at a top, set in
# eco/eco.mk), and LAYOUT_NAME its folder as the sign-off configuration names it.
# The derivative's lane hands off its own layout, signed off under the level's name.
ifneq ($(MODULE),)
ifneq ($(DESIGN),mcg_top)
LAYOUT_DIR = $(RESULTS_DIR)
LAYOUT_NAME = build/$(LEVEL)
endif
endif
ifeq ($(MODULE),)
LAYOUT_DIR ?= $(RESULTS_DIR)
LAYOUT_NAME ?= build/$(DESIGN)
endif
HANDOFF_VIEW_DIR = $(RESULTS_DIR)/handoff_views
HANDOFF_LIBS = $(foreach corner,$(CORNERS),$(HANDOFF_VIEW_DIR)/$(DESIGN)_$(corner).lib)
SIGNOFF_REPORT = $(BUILD)/signoff/$(LEVEL)/report.json
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(LEVEL)/parasitics

$(HANDOFF_VIEW_DIR)/$(DESIGN)_%.lib: $(SIGNOFF_PARASITICS)/%.spef $(LAYOUT_DIR)/views.sdc flow/handoff_timing_view.tcl
	python3 scripts/signed_off.py --report $(SIGNOFF_REPORT) \
	  --file $(LAYOUT_DIR)/final.def --name $(LAYOUT_NAME)/final.def
	@mkdir -p $(@D)
	RESULTS_DIR=$(LAYOUT_DIR) CORNER=$* HANDOFF_SPEF=$< HANDOFF_LIB=$@ $(call run_handoff_view,flow/handoff_timing_view.tcl,12_handoff_view_$*)

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "$@ is missing: the hand-off timing views need the level's sign-off (make signoff$(if $(MODULE),-p2))"; exit 1

# hand-off views of a routed level, gathered in one folder
HANDOFF_DIR = $(RESULTS_DIR)/handoff
HANDOFF_FILES = $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(LAYOUT_DIR)/final.v \
  $(LAYOUT_DIR)/final.spef constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
# The derivative's views are gathered only while its DEF and GDS are still those
# that its sign-off read, since its Liberty views may predate a later rebuild.
ifneq ($(MODULE),)
define check_signed_off_layout
python3 scripts/signed_off.py --report $(SIGNOFF_REPORT) --file $(LAYOUT_DIR)/final.def --name $(LAYOUT_NAME)/final.def
python3 scripts/signed_off.py --report $(SIGNOFF_REPORT) --file $(LAYOUT_DIR)/final.gds --name $(LAYOUT_NAME)/final.gds
endef
endif

handoff: $(HANDOFF_FILES)
	$(check_signed_off_layout)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(LAYOUT_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(LAYOUT_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS

# layout picture from the DEF
picture: $(RESULTS_DIR)/placed.png

$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(abspath $@) openroad -no_splash -exit flow/picture.tcl \
	  > $(RESULTS_DIR)/picture.log 2>&1 || { tail -20 $(RESULTS_DIR)/picture.log; exit 1; }

equivalence: $(RESULTS_DIR)/placed.def
	$(run_equivalence)

early: $(RESULTS_DIR)/placed.def
	signoff run signoff/$(LEVEL).toml --early $(RESULTS_DIR)/placed.def

FABRIC_PIN_TABLE ?= doc/fabric_pins.rst
check: $(RESULTS_DIR)/placed.def
	python3 scripts/check_floorplan.py --level $(DESIGN) --def $(RESULTS_DIR)/placed.def \
	  --settings flow/$(LEVEL).mk --pins $(FABRIC_PIN_TABLE) --report $(RESULTS_DIR)/check_floorplan.txt

# cells of the routed level against its netlist, by the stage and step that added them
cells: $(RESULTS_DIR)/10_final.odb
	python3 scripts/added_cells.py --level $(DESIGN) --results $(RESULTS_DIR) --query '$(STAGE_QUERY_CMD)'

# a script of one's own in the level's setting, such as a timing query on a stage
run:
	$(call run_pnr,$(SCRIPT),$(notdir $(basename $(SCRIPT))))
	@cat $(RESULTS_DIR)/$(notdir $(basename $(SCRIPT))).log

FORCE:

endif
