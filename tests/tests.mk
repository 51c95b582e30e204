# Checks that CI runs on every landing: make check
#
# Every level is placed (partitions first, the top on their views), held to
# its floorplan targets and judged by the early sign-off checks on its placed
# DEF. The placed netlists of the 1.x lane and of the two-pipe derivative's
# lane are proved equal to their RTL.

SIGNOFF_LEVELS = mcg_lane mcg_normgen mcg_top
P2_CONFIGS = mcg_lane_p2 mcg_normgen_p2 mcg_top_p2 mcg_top_p2_eco1

# CI's jobs run side by side on CI_CORES cores at most, by default all of the machine's. Each job waits in
# tests/ci_cores until the cores that it names are free, so the thread counts
# that the jobs give their tools must match what they ask for. Waiting jobs are
# served in the order of CI_JOBS: the cycle probes first, as their build takes
# four cores, then the placements, for which the early checks, views and
# equivalence wait, then the longest jobs.
CI_CORES ?= $(shell nproc)
export CI_CORES
export CI_CORE_DIR = $(abspath $(BUILD))/ci_cores

CI_JOBS = check-cycles check-place-mcg_lane check-place-mcg_lane_p2 check-place-mcg_normgen \
  check-mutants-mcg_top check-mutants-mcg_lane check-mutants-mcg_normgen check-early-mcg_lane_p2 \
  check-early-mcg_lane check-views-mcg_lane check-views-mcg_normgen check-place-mcg_top \
  check-early-mcg_normgen check-function-mcg_normgen check-function-mcg_top check-function-mcg_lane \
  check-early-mcg_top check-units-normgen check-payoff check-bench-verilator check-equivalence-mcg_lane_p2 \
  check-equivalence-mcg_lane check-units-arith check-scripts check-scan-self-test check-units-lane \
  check-axi-gap check-signoff-self-test check-model check-units-top check-bench-event check-scan-mcg_lane \
  check-scan-mcg_normgen check-lock-p2 check-proofs

CI_RANKS := $(shell seq $(words $(CI_JOBS)))
ci_rank = $(or $(strip $(foreach rank,$(CI_RANKS),$(if $(filter $(1),$(word $(rank),$(CI_JOBS))),$(rank)))),99)

# $(call cores,N) before a job's command runs it on N cores
cores = CI_RANK=$(call ci_rank,$@) tests/ci_cores $(1)

# Place and route, equivalence and scan shift run on one thread each. The layouts
# do not depend on the count (every level placed, and both partitions routed, at
# one thread gave the same DEFs as at four), but it is given on every call so
# that a run repeats exactly.
CI_THREADS = 1

# Every job waits for its cores at once, so make is bounded only by the number of jobs.
check:
	rm -rf $(CI_CORE_DIR)
	$(MAKE) --no-print-directory -j$(words $(CI_JOBS)) $(CI_JOBS)

.PHONY: check check-model check-units check-units-arith check-units-lane check-units-normgen check-units-top \
  check-bench check-bench-verilator check-bench-event check-cycles check-payoff check-scripts check-scripts-cases \
  check-function check-mutants check-flow check-axi-gap check-early check-p2 check-lock-p2 check-proofs check-signoff-self-test

# reference model and generated cases
check-model:
	$(call cores,1) python3 -m pytest -q tests/model
	$(call cores,1) python3 tb/gen_cases.py --check
	$(call cores,1) python3 tb/gen_lane_cases.py --check
	$(call cores,1) python3 scripts/design_files.py

# unit benches; the lane, generator and top benches build on two threads
check-units: check-units-arith check-units-lane check-units-normgen check-units-top

check-units-arith:
	$(call cores,1) python3 tests/units/arith/run.py --jobs 1

check-units-lane:
	$(call cores,2) $(MAKE) -j1 --no-print-directory -C tests/units/lane

check-units-normgen:
	$(call cores,2) $(MAKE) -j1 --no-print-directory -C tests/units/normgen

check-units-top:
	$(call cores,2) tests/units/top/run

# System testbench in both simulators; check-model compares the case files.
# Verilator's builds of the whole design, the bench's and the cycle probes', are
# compiled without optimisation. At -Os the compiler spends five minutes on the
# design's largest file (315 s, against 47 s at -O0) for runs of seconds.
UNOPTIMISED = MAKEFLAGS=OPT_FAST=-O0
check-bench: check-bench-verilator check-bench-event

check-bench-verilator:
	$(call cores,1) env $(UNOPTIMISED) python3 tests/bench/run.py --simulator verilator --threads 1 --skip-case-check

# The event simulator takes two threads of its own for each run.
check-bench-event:
	$(call cores,2) python3 tests/bench/run.py --simulator event --threads 1 --skip-case-check

# cycle counts of the latency targets; the script builds with four jobs
check-cycles:
	$(call cores,4) env $(UNOPTIMISED) python3 scripts/count_cycles.py

# payoff-limited batch time of one lane at one pipe, built with two jobs
check-payoff:
	$(call cores,2) env $(UNOPTIMISED) python3 scripts/payoff_cycles.py

# own checks, each also on an input it must reject
check-scripts:
	$(call cores,1) $(MAKE) -j1 --no-print-directory check-scripts-cases

check-scripts-cases:
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --self-test
	! python3 scripts/count_cycles.py --log tests/cases/cycles/update_too_long.log
	! python3 scripts/count_cycles.py --log tests/cases/cycles/loop_too_long.log
	! python3 scripts/boundary_cycles.py --log tests/cases/cycles/boundary_missing.log
	python3 scripts/boundary_cycles.py --log tests/cases/cycles/boundary_p2.log > $(BUILD)/boundary_good.log
	! python3 scripts/boundary_cycles.py --log tests/cases/cycles/boundary_cut_short.log > $(BUILD)/boundary_cut.log
	grep -q "unparsed probe line: PROBE boundary pipes=2 size=steps64" $(BUILD)/boundary_cut.log
	python3 scripts/payoff_cycles.py --log tests/cases/cycles/payoff_six_slots.log > $(BUILD)/payoff_good.log
	! python3 scripts/payoff_cycles.py --log tests/cases/cycles/payoff_five_slots.log > $(BUILD)/payoff_five.log
	grep -q "1-pipe lane, U = 1: 3440.7 cycles a batch, over 3328" $(BUILD)/payoff_five.log
	grep -q "1-pipe lane, U = 2: 6262.0 cycles a batch, over 6144" $(BUILD)/payoff_five.log
	! python3 scripts/payoff_cycles.py --log tests/cases/cycles/payoff_cut_short.log > $(BUILD)/payoff_cut.log
	grep -q "unparsed probe line: PROBE job pipes=1 tag=34" $(BUILD)/payoff_cut.log
	! python3 scripts/payoff_cycles.py --log tests/cases/cycles/payoff_absent.log > $(BUILD)/payoff_absent.log
	grep -q "no probe log tests/cases/cycles/payoff_absent.log" $(BUILD)/payoff_absent.log
	! python3 scripts/axi_gap_check.py --netlist tests/cases/axi_gap/free_register.v --lib $(LIB_FILES) \
	  > $(BUILD)/axi_gap_free.log 2>&1
	grep -q "FREE (core): u_axi.ack" $(BUILD)/axi_gap_free.log
	! python3 scripts/check_floorplan.py --level mcg_top --def tests/cases/pins/swapped_bus_bits.def \
	  --settings flow/mcg_top.mk > $(BUILD)/pins_swapped.log 2>&1
	grep -q "the west edge is out of the pin table's order" $(BUILD)/pins_swapped.log
	! python3 scripts/pin_table.py tests/cases/pins/pin_inside_die.def --rst $(BUILD)/pins_inside.rst \
	  > $(BUILD)/pins_inside.log 2>&1
	grep -q "lies off every edge" $(BUILD)/pins_inside.log
	python3 scripts/routes.py --log tests/cases/routes/worst_bits.log --cycles tests/cases/routes/probe.log \
	  --commit HEAD --include $(BUILD)/routes_good/floorplan_routes.rst --out $(BUILD)/routes_good > $(BUILD)/routes_good.log
	! python3 scripts/routes.py --log tests/cases/routes/missing_slack.log --cycles tests/cases/routes/probe.log \
	  --commit HEAD --include $(BUILD)/routes_missing/floorplan_routes.rst --out $(BUILD)/routes_missing \
	  > $(BUILD)/routes_missing.log 2>&1
	grep -q "the note's tables would be incomplete: u_lane2 to g_bank" $(BUILD)/routes_missing.log
	python3 scripts/port_budgets.py --sessions tests/cases/budgets/good --def tests/cases/budgets/top.def \
	  --instances u_lane1:mcg_lane > $(BUILD)/budgets_good.log
	! python3 scripts/port_budgets.py --sessions tests/cases/budgets/over --def tests/cases/budgets/top.def \
	  --instances u_lane1:mcg_lane > $(BUILD)/budgets_over.log 2>&1
	grep -q "u_lane1/upd_valid func SS setup: outside share over by 8.1 ps" $(BUILD)/budgets_over.log
	! python3 scripts/port_budgets.py --sessions tests/cases/budgets/missing --def tests/cases/budgets/top.def \
	  --instances u_lane1:mcg_lane > $(BUILD)/budgets_missing.log 2>&1
	grep -q "u_lane1 status in func FF: the session has no pin of the group" $(BUILD)/budgets_missing.log
	! python3 scripts/port_budgets.py --hold-only --sessions tests/cases/budgets/hold_only --def tests/cases/budgets/top.def \
	  --instances u_lane1:mcg_lane --pins $(BUILD)/budgets_hold_pins.tsv > $(BUILD)/budgets_hold.log 2>&1
	grep -q "u_lane1/upd_data\[7\] func SS hold: outside margin short by 2.0 ps" $(BUILD)/budgets_hold.log
	grep -q "^u_lane1	mcg_lane	upd_data\[7\]	output	func	SS	min	.*	-0.002	" $(BUILD)/budgets_hold_pins.tsv
	grep -q "^# end	24 pins" $(BUILD)/budgets_hold_pins.tsv
	rm -f $(BUILD)/budgets_setup_pins.tsv
	! python3 scripts/port_budgets.py --hold-only --sessions tests/cases/budgets/setup_only --def tests/cases/budgets/top.def \
	  --instances u_lane1:mcg_lane --pins $(BUILD)/budgets_setup_pins.tsv > $(BUILD)/budgets_setup.log 2>&1
	grep -q "has no min figures: its session timed max" $(BUILD)/budgets_setup.log
	test ! -e $(BUILD)/budgets_setup_pins.tsv
	$(MAKE) --no-print-directory check-handoff-scripts
	python3 tests/cases/drc/make_runs.py $(BUILD)/drc_cases
	python3 scripts/drc_windows.py $(BUILD)/drc_cases/good_seed1 $(BUILD)/drc_cases/good_seed2 > $(BUILD)/drc_good.log
	grep -q "windows checked in all: 3 of 12" $(BUILD)/drc_good.log
	! python3 scripts/drc_windows.py $(BUILD)/drc_cases/good_seed1 $(BUILD)/drc_cases/outside_stock > $(BUILD)/drc_outside.log 2>&1
	grep -q "markers outside the stock classes" $(BUILD)/drc_outside.log
	! python3 scripts/drc_windows.py $(BUILD)/drc_cases/window_lost > $(BUILD)/drc_lost.log 2>&1
	grep -q "holds 1 window layouts, the report says 2" $(BUILD)/drc_lost.log
	! python3 scripts/bumps.py --def tests/cases/bumps/sparse_straps.def --out $(BUILD)/bumps_sparse.toml \
	  > $(BUILD)/bumps_sparse.log 2>&1
	grep -q "no VSS strap under the pad" $(BUILD)/bumps_sparse.log
	! python3 flow/gds.py --def tests/cases/gds/missing_layout.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --out $(BUILD)/gds_missing.gds \
	  > $(BUILD)/gds_missing.log 2>&1
	grep -q "no layout for 1 cells, first mcg_block" $(BUILD)/gds_missing.log
	! python3 scripts/integration_figures.py --build tests/cases/integration/no_power --commit 0000000 \
	  --out $(BUILD)/integration_no_power.rst > $(BUILD)/integration_no_power.log 2>&1
	grep -q "mcg_top/report.json has no figure power_mw" $(BUILD)/integration_no_power.log

# sign-off's function checks, coverage and mutants at every level
check-function: $(addprefix check-function-,$(SIGNOFF_LEVELS))
check-mutants: $(addprefix check-mutants-,$(SIGNOFF_LEVELS))

check-function-%:
	$(call cores,1) signoff run signoff/$*.toml --only lock,design,bench,coverage -j 1 --out $(BUILD)/signoff/$*.function

check-mutants-%:
	$(call cores,2) signoff run signoff/$*.toml --only mutants -j 2 --out $(BUILD)/signoff/$*.mutants

# Every level through global placement, with its floorplan targets, and the
# partitions on to their views for the top. Each level's stages run in one make
# at a time, as a partition's own targets and the top's views would race.
check-flow: check-place-mcg_lane check-place-mcg_normgen check-place-mcg_top check-equivalence-mcg_lane check-axi-gap

check-place-%:
	$(call cores,$(CI_THREADS)) $(MAKE) -j1 --no-print-directory place-$* THREADS=$(CI_THREADS)

check-views-%: check-place-%
	$(call cores,$(CI_THREADS)) $(MAKE) -j1 --no-print-directory views-$* THREADS=$(CI_THREADS)

check-place-mcg_top: check-views-mcg_lane check-views-mcg_normgen

# placed netlists against their RTL, the derivative's read with its define
check-equivalence-%: check-place-%
	$(call cores,$(CI_THREADS)) $(MAKE) -j1 --no-print-directory equivalence-$* THREADS=$(CI_THREADS)

# core registers that the AXI side samples, from the top's netlist
check-axi-gap: check-place-mcg_top
	$(call cores,1) $(MAKE) -j1 --no-print-directory axi-gap

# early sign-off checks on each placed level
check-early: $(addprefix check-early-,$(SIGNOFF_LEVELS))

check-early-%: check-place-%
	$(call cores,1) signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j 1

# The two-pipe derivative: its configurations against the lock, and its lane
# through placement, held to its floorplan targets, the early checks and
# equivalence with its RTL.
check-p2: check-lock-p2 check-place-mcg_lane_p2 check-early-mcg_lane_p2 check-equivalence-mcg_lane_p2

check-lock-p2:
	$(call cores,1) $(foreach config,$(P2_CONFIGS),signoff run signoff/$(config).toml --only lock -j 1 \
	  --out $(BUILD)/signoff/$(config).lock &&) true

# the formal proofs of two of the derivative lane's surviving mutants, and the
# same harnesses on changes that must end in a counterexample; sby takes two threads
check-proofs:
	$(call cores,2) $(MAKE) -j1 --no-print-directory check-mutant-proofs mutant-proofs

# scan chains of the placed partitions
include tests/scan.mk

# own sign-off scripts on the inputs that they must reject, their timing
# sessions on one thread
check-signoff-self-test:
	$(call cores,1) $(MAKE) -j1 --no-print-directory check-signoff-scripts THREADS=1
