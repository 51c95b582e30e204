# Checks that CI runs on every landing: make check
#
# The lane is placed through global placement and proved equal to its RTL;
# the generator and the top get the early sign-off checks on their
# synthesised netlists.

SIGNOFF_LEVELS = mcg_lane mcg_normgen mcg_top
SIGNOFF_JOBS ?= 4

.PHONY: check check-model check-units check-bench check-scripts check-function check-mutants \
  check-lane-flow check-early

check: check-model check-units check-bench check-scripts check-function check-mutants \
  check-lane-flow check-early

# reference model and generated cases
check-model:
	python3 -m pytest -q tests/model
	python3 tb/gen_cases.py --check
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

# sign-off's function checks and mutants at every level
check-function:
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(level).function &&) true

check-mutants:
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --only mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(level).mutants &&) true

# the lane through global placement, its floorplan targets and equivalence
check-lane-flow:
	$(MAKE) place-mcg_lane
	$(MAKE) check-mcg_lane
	$(MAKE) equivalence-mcg_lane

# early sign-off checks: the lane on its placed DEF, the others on their netlists
check-early: check-lane-flow
	$(MAKE) early-mcg_lane
	$(MAKE) synth-mcg_normgen synth-mcg_top
	signoff run signoff/mcg_normgen.toml --early $(BUILD)/mcg_normgen/1_synth.v \
	  --out $(BUILD)/signoff/mcg_normgen.early
	signoff run signoff/mcg_top.toml --early $(BUILD)/mcg_top/1_synth.v \
	  --out $(BUILD)/signoff/mcg_top.early
