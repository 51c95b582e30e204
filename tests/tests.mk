# Checks that CI runs on every landing: make check
#
# Every level is placed (partitions first, the top on their views), held to
# its floorplan targets and judged by the early sign-off checks on its placed
# DEF; the lane's placed netlist is proved equal to its RTL.

SIGNOFF_LEVELS = mcg_lane mcg_normgen mcg_top
SIGNOFF_JOBS ?= 4

.PHONY: check check-model check-units check-bench check-scripts check-function check-mutants \
  check-flow check-early check-p2

check: check-model check-units check-bench check-scripts check-function check-mutants \
  check-flow check-early check-p2

# reference model and generated cases
check-model:
	python3 -m pytest -q tests/model
	python3 tb/gen_cases.py --check
	python3 tb/gen_lane_cases.py --check
	python3 scripts/design_files.py

# unit benches
check-units:
	python3 tests/units/arith/run.py
	$(MAKE) -C tests/units/lane
	$(MAKE) -C tests/units/normgen
	tests/units/top/run

# system testbench in both simulators
check-bench:
	python3 tests/bench/run.py

# own checks, each also on an input it must reject
check-scripts:
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --self-test
	python3 scripts/count_cycles.py
	! python3 scripts/count_cycles.py --log tests/cases/cycles/update_too_long.log
	! python3 scripts/count_cycles.py --log tests/cases/cycles/loop_too_long.log
	! python3 scripts/boundary_cycles.py --log tests/cases/cycles/boundary_missing.log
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
check-function:
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --only lock,design,bench,coverage \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(level).function &&) true

check-mutants:
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --only mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(level).mutants &&) true

# every level through global placement, its floorplan targets, and the
# lane's equivalence
# The partitions' stages would race between their own targets and the top's
# views, so the flow runs one target at a time under make -j.
check-flow:
	$(MAKE) -j1 place
	$(MAKE) axi-gap
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) check-$(level) &&) true
	$(MAKE) equivalence-mcg_lane

# early sign-off checks on each placed level
check-early: check-flow
	$(MAKE) early

# The two-pipe derivative: its configurations against the lock, and its lane
# through placement, held to its floorplan targets and the early checks.
P2_CONFIGS = mcg_lane_p2 mcg_normgen_p2 mcg_top_p2
check-p2: check-early
	$(foreach config,$(P2_CONFIGS),signoff run signoff/$(config).toml --only lock \
	  --out $(BUILD)/signoff/$(config).lock &&) true
	$(MAKE) -j1 place-mcg_lane_p2
	$(MAKE) early-mcg_lane_p2

# scan chains of the placed partitions
include tests/scan.mk
check: check-scan

# own sign-off scripts on the inputs that they must reject
check: check-signoff-scripts
