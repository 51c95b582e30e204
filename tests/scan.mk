# Scan chains of the stitched netlists: make scan-shift, or scan-shift-mcg_lane NETLIST_STAGE=placed

NETLIST_STAGE ?= final
SCAN_BUILD = $(BUILD)/scan
SCAN_CHAIN_COUNT := $(shell sed -n 's/^export SCAN_CHAINS = //p' flow/asap7.mk)
SCAN_ORDER := $(shell sed -n 's/^export SCAN_PARTITION_ORDER = //p' flow/mcg_top.mk)

# the top's netlist comes first, then those of the partitions it places; the final
# netlists are those of the signed-off layouts, the ECO's at the top
SCAN_NETLISTS_mcg_lane = mcg_lane
SCAN_NETLISTS_mcg_normgen = mcg_normgen
SCAN_NETLISTS_mcg_top = mcg_top mcg_lane mcg_normgen
SCAN_NETLISTS_mcg_lane_p2 = mcg_lane_p2
SCAN_NETLISTS_mcg_normgen_p2 = mcg_normgen_p2
SCAN_NETLISTS_mcg_top_p2 = mcg_top_p2 mcg_lane_p2 mcg_normgen_p2
SCAN_LEVELS = $(LEVELS) mcg_lane_p2 mcg_normgen_p2 mcg_top_p2

.PHONY: scan-shift scan-shift-self-test check-scan check-scan-self-test check-scan-mcg_lane check-scan-mcg_normgen \
  $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(RUN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	python3 scripts/scan_shift.py --top $(call run_module,$*) \
	  --netlist $(foreach level,$(SCAN_NETLISTS_$*),$(if $(filter final,$(NETLIST_STAGE)),$(call run_layout_dir,$(level)),$(call run_build_dir,$(level)))/$(NETLIST_STAGE).v) \
	  --simulator '$(SCAN_SIM)' --chains $(SCAN_CHAIN_COUNT) --order $(SCAN_ORDER) \
	  --build $(SCAN_BUILD)/$*.$(NETLIST_STAGE)

# The hand-written cases of tests/cases/scan, and the lane's netlist with one chain
# crossed into another and one link inverted, must each fail on the chain they break.
scan-shift-self-test:
	python3 scripts/scan_shift.py --self-test --top mcg_lane --netlist $(BUILD)/mcg_lane/$(NETLIST_STAGE).v \
	  --simulator '$(SCAN_SIM)' --build $(SCAN_BUILD)/self_test.$(NETLIST_STAGE)

# in CI, on the partitions as placed there, each as soon as its netlist is
check-scan: check-scan-self-test check-scan-mcg_lane check-scan-mcg_normgen

check-scan-self-test: check-place-mcg_lane
	$(call cores,$(CI_THREADS)) $(MAKE) -j1 --no-print-directory scan-shift-self-test NETLIST_STAGE=placed THREADS=$(CI_THREADS)

check-scan-mcg_lane check-scan-mcg_normgen: check-scan-%: check-place-%
	$(call cores,$(CI_THREADS)) $(MAKE) -j1 --no-print-directory scan-shift-$* NETLIST_STAGE=placed THREADS=$(CI_THREADS)
