# Sign-off of every level from a clean build, and the project's own checks
#
#   make signoff                every level to GDS, the sign-off command on each, every own check
#   make flat-timing            all levels flat, at SS and FF, in both modes
#   make ir-sum                 IR drop of the top and the worst partition, per rail
#   make cell-mix               SLVT share and utilisation of every level
#   make clock-report           insertion delay and skew of every level at SS, TT and FF
#   make axi-gap                core registers that the AXI side samples, on the gap clock
#   make signoff-summary        one table of the sign-off figures and the own checks
#   make integration-figures    the integration notes' tables, RUN_COMMIT=commit of the build
#   make check-signoff-scripts  the own checks on inputs that they must reject
#   make drc-seeds              the deck on other windows of every routed level, two more draws

ifndef LIB_DIR
include flow/asap7.mk
endif

BUILD ?= build
SIGNOFF_OUT = $(BUILD)/signoff
CHECKS_DIR = $(BUILD)/checks$(if $(VARIANT),_$(VARIANT))
CHECK_CASES = tests/cases/checks
SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_JOBS ?= 8

# Own checks that read only the layouts run beside the sign-off runs. The others
# read the runs' parasitics, drop and reports, and follow them in two streams: the
# partitions' port budgets in all four placements, and flat timing with the checks
# that read it.
LAYOUT_CHECKS = scan-shift reset-xcheck axi-gap count-cycles
RUN_CHECKS = flat-timing ir-sum cell-mix clock-report
BUDGET_CHECKS = port-budgets
# The derivative also holds the floorplan's route tables, the rate across job
# boundaries, its reused generator and the proofs of two of its lane's surviving
# mutants among its own checks.
ifeq ($(VARIANT),p2)
LAYOUT_CHECKS += floorplan-routes-p2 boundary-cycles generator-checksum mutant-proofs
endif
OWN_CHECKS = $(LAYOUT_CHECKS) $(RUN_CHECKS) $(BUDGET_CHECKS)

FLAT_INSTANCES = u_lane0:$(RUN_LANE) u_lane1:$(RUN_LANE) u_lane2:$(RUN_LANE) u_lane3:$(RUN_LANE) u_normgen:$(RUN_GENERATOR)
INSTANCE_NAMES = $(foreach pair,$(FLAT_INSTANCES),$(firstword $(subst :, ,$(pair))))
ALL_MACROS = $(shell sed -n 's/^export MACRO_NAMES = //p' $(foreach level,$(LEVELS),flow/$(level).mk))
PARTITION_MACROS = $(shell sed -n 's/^export MACRO_NAMES = //p' $(foreach level,$(PARTITIONS),flow/$(level).mk))

.PHONY: signoff signoff-build signoff-levels signoff-checks signoff-summary flat-timing ir-sum cell-mix clock-report \
  reset-xcheck axi-gap count-cycles boundary-cycles generator-checksum check-signoff-scripts drc-seeds integration-figures

# Everything, in order. Every level and check runs, and the target fails at the
# end if any failed. The sign-off runs stand in a recipe of their own, without
# a sub-make, so that make -n only lists them.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	$(MAKE) --no-print-directory signoff-build
	@rm -rf $(CHECKS_DIR)/status && mkdir -p $(CHECKS_DIR)/status
	@$(MAKE) --no-print-directory signoff-levels & levels_pid=$$!; \
	$(MAKE) --no-print-directory signoff-checks CHECKS="$(LAYOUT_CHECKS)"; \
	wait $$levels_pid; levels=$$?; \
	$(MAKE) --no-print-directory signoff-checks CHECKS="$(BUDGET_CHECKS)" & budgets_pid=$$!; \
	$(MAKE) --no-print-directory signoff-checks CHECKS="$(RUN_CHECKS)"; \
	wait $$budgets_pid; \
	$(MAKE) --no-print-directory signoff-summary; summary=$$?; \
	test $$levels -eq 0 -a $$summary -eq 0

# Each configuration and the folder that its run fills. A top is signed off as
# the hold ECO leaves it (signoff/mcg_top_eco1.toml, signoff/mcg_top_p2_eco1.toml),
# in the top's own folder, which the own checks and the hand-off read.
ifeq ($(VARIANT),p2)
SIGNOFF_RUNS = mcg_lane_p2:mcg_lane_p2 mcg_normgen_p2:mcg_normgen_p2 $(ECO_NAME):mcg_top_p2
else
SIGNOFF_RUNS = mcg_lane:mcg_lane mcg_normgen:mcg_normgen $(ECO_NAME):mcg_top
endif
signoff_config = $(if $(filter mcg_top mcg_top_p2,$(1)),$(1)_eco1,$(1))
SIGNOFF_RECORD ?=

signoff-levels:
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  config=$${run%%:*}; folder=$${run##*:}; \
	  jobs=$(SIGNOFF_JOBS); case $$folder in mcg_top*) jobs=$(TOP_SIGNOFF_JOBS);; esac; \
	  signoff run signoff/$$config.toml -j $$jobs $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT)/$$folder || status=1; \
	done; \
	exit $$status

# partitions and their views before the top that places them, then the hold ECO
# on the routed top; the derivative places its own lanes and the 1.x generator

ifeq ($(VARIANT),p2)
signoff-build:
	$(MAKE) --no-print-directory final-mcg_lane_p2
	$(MAKE) --no-print-directory final-mcg_normgen
	$(MAKE) --no-print-directory views-mcg_lane_p2
	$(MAKE) --no-print-directory views-mcg_normgen
	$(MAKE) --no-print-directory final-mcg_top_p2
	$(MAKE) --no-print-directory eco
else
signoff-build:
	$(MAKE) --no-print-directory final-mcg_lane
	$(MAKE) --no-print-directory final-mcg_normgen
	$(MAKE) --no-print-directory views-mcg_lane
	$(MAKE) --no-print-directory views-mcg_normgen
	$(MAKE) --no-print-directory final-mcg_top
	$(MAKE) --no-print-directory eco
endif

# the two-pipe derivative, from its layouts to its summary
signoff-p2:
	$(MAKE) --no-print-directory VARIANT=p2 signoff

# The derivative reuses release 1.1's generator layout unchanged, so its DEF must
# be byte for byte the one that the 1.1 sign-off passed.
GENERATOR_1_1_DEF_SHA256 = c9525e7340e20b20806489dc9d433e88bb2193ac703898ac047abb42aab37daa
GENERATOR_DEF ?= $(BUILD)/mcg_normgen/final.def

generator-checksum:
	@sum=$$(sha256sum $(GENERATOR_DEF)) || exit 1; sum=$${sum%% *}; \
	if [ "$$sum" != "$(GENERATOR_1_1_DEF_SHA256)" ]; then \
	  echo "$(GENERATOR_DEF) differs from release 1.1's generator: SHA-256 $$sum"; exit 1; \
	fi; \
	echo "$(GENERATOR_DEF) is release 1.1's generator (SHA-256 $$sum)"

# each check's verdict in the status folder, which make signoff empties first
CHECKS ?= $(OWN_CHECKS)
signoff-checks:
	@mkdir -p $(CHECKS_DIR)/status
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check && result=PASS || { result=FAIL; status=1; }; \
	  $(if $(DRY_RUN),:,echo $$result > $(CHECKS_DIR)/status/$$check); \
	done; \
	exit $$status

signoff-summary:
	python3 scripts/signoff_summary.py --signoff $(SIGNOFF_OUT) --checks $(CHECKS_DIR) --levels $(RUN_LEVELS) \
	  --own-checks $(OWN_CHECKS) --pending signoff/pending $(if $(VARIANT),--pending-suffix $(VARIANT)) \
	  --out $(CHECKS_DIR)/signoff_summary.rst

# The deck runs on a fifth of each level's windows. Two more draws cover
# others, each in a folder of its own, since a run empties its folder. They
# stay out of the sign-off folder, where the top's levels check would take
# them for its partitions' sign-off.
DRC_SEEDS ?= 2 3
DRC_SEED_OUT = $(BUILD)/drc_seeds
# The derivative draws its own lane and top. Its generator is the 1.x layout, whose
# two extra draws passed at release 1.0, so it is not drawn again.
ifeq ($(VARIANT),p2)
DRC_LEVELS = $(P2_LEVELS)
else
DRC_LEVELS = $(LEVELS)
endif
drc_runs = $(foreach level,$(1),$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))
DRC_RUNS = $(call drc_runs,$(DRC_LEVELS))

drc-seeds: $(DRC_RUNS)
	@status=0; for level in $(DRC_LEVELS); do \
	  python3 scripts/drc_windows.py $(SIGNOFF_OUT)/$$level $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_OUT)/$$level.drc$(seed)) \
	    --json $(DRC_SEED_OUT)/drc_windows_$$level.json || status=1; \
	done; exit $$status

$(call drc_runs,$(LEVELS) $(P2_LEVELS)):
	@mkdir -p $(DRC_SEED_OUT)
	signoff run signoff/$(call signoff_config,$(word 3,$(subst -, ,$@))).toml --only drc --seed $(lastword $(subst -, ,$@)) \
	  -j $(SIGNOFF_JOBS) --out $(DRC_SEED_OUT)/$(word 3,$(subst -, ,$@)).drc$(lastword $(subst -, ,$@)) \
	  > $(DRC_SEED_OUT)/$(word 3,$(subst -, ,$@)).drc$(lastword $(subst -, ,$@)).log 2>&1; status=$$?; \
	  tail -3 $(DRC_SEED_OUT)/$(word 3,$(subst -, ,$@)).drc$(lastword $(subst -, ,$@)).log; exit $$status

# The page names the commit that the build was made from, which make cannot
# know. CLOCK_REPORT and CLOCK_COMMIT name a clock report rerun on the build's
# databases by a later clock check. The derivative's figures go to a page of
# their own.
ifeq ($(VARIANT),p2)
integration-figures:
	@test -n "$(RUN_COMMIT)" || { echo "integration-figures: give RUN_COMMIT, the commit of $(BUILD)"; exit 1; }
	python3 scripts/integration_figures.py --variant p2 --build $(BUILD) --checks $(CHECKS_DIR) --commit $(RUN_COMMIT) \
	  $(if $(CLOCK_REPORT),--clock-report $(CLOCK_REPORT) --clock-commit $(CLOCK_COMMIT)) --out doc/integration_figures_p2.rst
else
integration-figures:
	@test -n "$(RUN_COMMIT)" || { echo "integration-figures: give RUN_COMMIT, the commit of $(BUILD)"; exit 1; }
	python3 scripts/integration_figures.py --build $(BUILD) --commit $(RUN_COMMIT) \
	  $(if $(CLOCK_REPORT),--clock-report $(CLOCK_REPORT) --clock-commit $(CLOCK_COMMIT)) --out doc/integration_figures.rst
endif

reset-xcheck:
	python3 scripts/reset_xcheck.py $(RTL_DEFINE_ARGS) --build $(CHECKS_DIR)/xcheck

count-cycles:
	python3 scripts/count_cycles.py $(RTL_DEFINE_ARGS) --build $(CHECKS_DIR)/cycles

# idle cycles at job boundaries and the rate over back-to-back jobs, against the
# 1% that the boundary may cost jobs of the workload's size
boundary-cycles:
	python3 scripts/boundary_cycles.py $(RTL_DEFINE_ARGS) --build $(CHECKS_DIR)/boundary --max-loss-pct 1

# core registers that the AXI side samples, held to the plan's list
AXI_GAP_VIEWS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(call run_build_dir,$(RUN_LANE))/mcg_lane.lef \
  $(call run_build_dir,$(RUN_GENERATOR))/mcg_normgen.lef
axi-gap:
	python3 scripts/axi_gap_check.py --netlist $(call run_build_dir,$(RUN_TOP))/1_synth.v --lib $(LIB_FILES) \
	  --lef $(AXI_GAP_VIEWS) --table doc/axi_gap_registers.rst

# Timing libraries of one corner. A clock gate's arc carries a condition on its
# enables, and a gate whose enable is held high then passes no edge in the
# timer, which leaves its registers untimed in shift mode. The sign-off command
# times them, so the sessions read a copy of the kit's sequential cells without
# that condition.
CHECKS_LIBERTY = $(CHECKS_DIR)/liberty
SEQ_COPIES = $(foreach corner,$(CORNERS),$(foreach vt,$(VT_TAGS),$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
timing_libs = $(foreach lib,$(LIB_FILES_$(1)),$(if $(findstring _SEQ_,$(lib)),$(CHECKS_LIBERTY)/$(notdir $(lib)),$(lib))) \
  $(foreach macro,$(ALL_MACROS),$(LIB_DIR)/$(macro).lib)
TIMING_LEFS = $(TECH_LEF) $(SC_LEF) $(foreach macro,$(ALL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(CHECKS_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

# Flat timing, one session for each mode and corner. FLAT_LEVEL=mcg_lane times a
# partition alone, which must agree with its own sign-off.
FLAT_LEVEL ?= $(RUN_TOP)
FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))
flat_dir = $(CHECKS_DIR)/flat/$(FLAT_LEVEL)/$(flat_mode)_$(flat_corner)

flat-timing:
	$(MAKE) --no-print-directory -k $(FLAT_SESSIONS)

flat-timing-%: $(SEQ_COPIES)
	@rm -rf $(flat_dir) && mkdir -p $(flat_dir)
	@FLAT_TOP=$(FLAT_LEVEL) FLAT_MODULE=$(call run_module,$(FLAT_LEVEL)) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
	  FLAT_SDC=constraints/$(call run_module,$(FLAT_LEVEL)).$(flat_mode).sdc \
	  FLAT_INSTANCES="$(if $(filter mcg_top,$(call run_module,$(FLAT_LEVEL))),$(FLAT_INSTANCES))" FLAT_TYPICAL_MACROS="$(PARTITION_MACROS)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  FLAT_LEFS="$(TIMING_LEFS)" FLAT_LIBS="$(call timing_libs,$(flat_corner))" FLAT_REPORT=$(flat_dir) \
	  $(FLAT_TIMING_CMD) scripts/flat_timing.tcl > $(flat_dir)/flat.log 2>&1; status=$$?; \
	  grep -h "^FLAT\|^Error" $(flat_dir)/flat.log || tail -5 $(flat_dir)/flat.log; exit $$status

# IR drop and cell mix
ir-sum:
	python3 scripts/ir_sum.py --signoff $(SIGNOFF_OUT) --top $(RUN_TOP) --partitions $(RUN_LANE) $(RUN_GENERATOR) \
	  --json $(CHECKS_DIR)/ir_sum.json

cell-mix:
	python3 scripts/cell_mix.py --signoff $(SIGNOFF_OUT) --top $(RUN_TOP) --partitions $(RUN_PARTITIONS) \
	  --json $(CHECKS_DIR)/cell_mix.json

# Clock arrival, one session for each level and corner, then the whole tree. A
# session that fails leaves no complete figures, which the report then rejects.
CLOCK_SESSIONS = $(foreach level,$(RUN_LEVELS),$(foreach corner,$(CORNERS),clock-session-$(level)-$(corner)))
clock_level = $(word 1,$(subst -, ,$*))
clock_corner = $(word 2,$(subst -, ,$*))

clock-report:
	@rm -rf $(CHECKS_DIR)/clock && mkdir -p $(CHECKS_DIR)/clock
	-@$(MAKE) --no-print-directory -k $(CLOCK_SESSIONS)
	python3 scripts/clock_report.py --clocks $(CHECKS_DIR)/clock --signoff $(SIGNOFF_OUT) --flat $(CHECKS_DIR)/flat/$(RUN_TOP) \
	  --top $(RUN_TOP) --partitions $(RUN_PARTITIONS) --json $(CHECKS_DIR)/clock_report.json

# The top's session reads the partitions' timing views, since its database
# holds them as blocks.
clock-session-%: $(SEQ_COPIES)
	@CLOCK_LEVEL=$(clock_level) CLOCK_CORNER=$(clock_corner) CLOCK_SDC=constraints/$(call run_module,$(clock_level)).func.sdc \
	  CLOCK_LIBS="$(call timing_libs,$(clock_corner)) $(if $(filter $(RUN_TOP),$(clock_level)),$(call run_build_dir,$(RUN_LANE))/mcg_lane_$(clock_corner).lib $(call run_build_dir,$(RUN_GENERATOR))/mcg_normgen_$(clock_corner).lib)" \
	  CLOCK_DB=$(call run_layout_dir,$(clock_level))/10_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/$(clock_level)/parasitics/$(clock_corner).spef \
	  CLOCK_INSTANCES="$(if $(filter $(RUN_TOP),$(clock_level)),$(INSTANCE_NAMES))" CLOCK_MACROS="$(ALL_MACROS)" \
	  CLOCK_REPORT=$(CHECKS_DIR)/clock/$(clock_level)_$(clock_corner).json \
	  $(CLOCK_TIMING_CMD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$(clock_level)_$(clock_corner).log 2>&1; status=$$?; \
	  grep -h "^CLOCK\|^MACROS\|^PARTITION\|^Error" $(CHECKS_DIR)/clock/$(clock_level)_$(clock_corner).log; exit $$status

# Self-tests: each check passes a good case and rejects every bad one for the
# reason that the case was made for.
SELF_TEST = $(CHECKS_DIR)/self_test

# $(1) command, $(2) the message that its failure must give
define must_fail
	@$(1) > $(SELF_TEST)/last.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(SELF_TEST)/last.log; then \
	  cat $(SELF_TEST)/last.log; echo "check-signoff-scripts: expected a failure with '$(2)'"; exit 1; \
	fi; \
	echo "rejected as expected: $(2)"
endef

# $(1) case folder, $(2) SDC of the case
flat_case = FLAT_TOP=flat_case FLAT_MODE=func FLAT_CORNER=SS FLAT_INSTANCES=u_part:flat_part FLAT_TYPICAL_MACROS= \
  FLAT_SDC=$(CHECK_CASES)/flat/$(2).sdc SIGNOFF_OUT=$(CHECK_CASES)/flat/$(1) FLAT_LEFS="$(TIMING_LEFS)" \
  FLAT_LIBS="$(call timing_libs,SS)" FLAT_REPORT=$(SELF_TEST)/flat_$(1)_$(2) $(FLAT_TIMING_CMD) scripts/flat_timing.tcl

# $(1) case folder of the partition's parasitics
clock_case = CLOCK_LEVEL=flat_part CLOCK_CORNER=SS CLOCK_LIBS="$(call timing_libs,SS)" CLOCK_DB=$(SELF_TEST)/flat_part.odb \
  CLOCK_SPEF=$(CHECK_CASES)/flat/$(1)/flat_part/parasitics/SS.spef CLOCK_SDC=$(CHECK_CASES)/clock/flat_part.sdc \
  CLOCK_INSTANCES= CLOCK_MACROS= CLOCK_REPORT=$(SELF_TEST)/clock_$(1).json $(CLOCK_TIMING_CMD) scripts/clock_report.tcl

# $(1) the case's pending list: a failing own check that it lists leaves the summary open
summary_open_case = --signoff $(CHECK_CASES)/summary/signoff --levels mcg_normgen mcg_top --checks $(CHECK_CASES)/summary/open \
  --own-checks scan-shift reset-xcheck count-cycles flat-timing boundary-cycles \
  --pending $(CHECK_CASES)/summary/open/$(1) --pending-suffix p2

check-signoff-scripts: $(SEQ_COPIES)
	@rm -rf $(SELF_TEST) && mkdir -p $(SELF_TEST)
	@$(call flat_case,good,flat_case) > $(SELF_TEST)/flat_good.log 2>&1 || { tail -5 $(SELF_TEST)/flat_good.log; exit 1; }
	$(call must_fail,$(call flat_case,unannotated,flat_case),nets without parasitics in u_part)
	$(call must_fail,$(call flat_case,good,flat_case.tight),setup slack -)
	$(call must_fail,$(call flat_case,good,flat_case.open),1 unconstrained endpoints)
	python3 scripts/ir_sum.py --signoff $(CHECK_CASES)/ir/good > $(SELF_TEST)/ir_good.log
	$(call must_fail,python3 scripts/ir_sum.py --signoff $(CHECK_CASES)/ir/over,VDD drops 3.100 % in all)
	$(call must_fail,python3 scripts/ir_sum.py --signoff $(CHECK_CASES)/ir/missing,VSS.voltage.csv)
	python3 scripts/cell_mix.py --signoff $(CHECK_CASES)/mix/good > $(SELF_TEST)/mix_good.log
	$(call must_fail,python3 scripts/cell_mix.py --signoff $(CHECK_CASES)/mix/slvt,mcg_lane: SLVT is 50.00 %)
	@FLAT_LEFS="$(TIMING_LEFS)" FLAT_LIBS="$(call timing_libs,SS)" CASE_DB=$(SELF_TEST)/flat_part.odb \
	  $(CLOCK_TIMING_CMD) $(CHECK_CASES)/clock/case_db.tcl > $(SELF_TEST)/case_db.log 2>&1 || { tail -5 $(SELF_TEST)/case_db.log; exit 1; }
	@$(call clock_case,good) > $(SELF_TEST)/clock_session.log 2>&1 || { tail -5 $(SELF_TEST)/clock_session.log; exit 1; }
	$(call must_fail,$(call clock_case,unannotated),1 loaded nets of flat_part have no parasitics)
	python3 scripts/clock_report.py --clocks $(CHECK_CASES)/clock/sessions --signoff $(CHECK_CASES)/clock/signoff \
	  --flat $(SELF_TEST) > $(SELF_TEST)/clock_good.log
	$(call must_fail,python3 scripts/clock_report.py --clocks $(CHECK_CASES)/clock/sessions \
	  --signoff $(CHECK_CASES)/clock/missing --flat $(SELF_TEST),no insertion of mcg_lane at FF)
	$(call must_fail,python3 scripts/clock_report.py --clocks $(CHECK_CASES)/clock/sessions_no_macros \
	  --signoff $(CHECK_CASES)/clock/signoff --flat $(SELF_TEST),mcg_lane at FF: the session gives no macro arrivals)
	$(call must_fail,python3 scripts/signoff_summary.py --signoff $(CHECK_CASES)/summary/signoff \
	  --checks $(CHECK_CASES)/summary/checks,SIGNOFF SUMMARY FAIL)
	python3 scripts/signoff_summary.py $(call summary_open_case,pending) | grep -q "SIGNOFF SUMMARY OPEN"
	$(call must_fail,python3 scripts/signoff_summary.py $(call summary_open_case,unlisted),SIGNOFF SUMMARY FAIL)
	$(call must_fail,$(MAKE) --no-print-directory generator-checksum GENERATOR_DEF=$(CHECK_CASES)/generator/changed.def,differs from release 1.1)
	$(call must_fail,$(MAKE) --no-print-directory generator-checksum GENERATOR_DEF=$(CHECK_CASES)/generator/absent.def,No such file)
