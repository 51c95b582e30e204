# Partition port budgets in flat timing, every placement
#
#   make port-budgets   four flat sessions of the top and the table of port groups
#
# Included after scripts/signoff.mk, whose libraries, instances and sign-off
# outputs it shares.

BUDGET_DIR = $(CHECKS_DIR)/budgets
BUDGET_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS FF,budget-session-$(mode)-$(corner)))
budget_mode = $(word 1,$(subst -, ,$*))
budget_corner = $(word 2,$(subst -, ,$*))
budget_dir = $(BUDGET_DIR)/$(budget_mode)_$(budget_corner)

.PHONY: port-budgets

# The sessions spend most of their time in one thread each, so the four run side
# by side. A session that fails leaves no figures, which the table then rejects.
port-budgets:
	@rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	-@$(MAKE) --no-print-directory -k -j4 THREADS=1 $(BUDGET_SESSIONS)
	python3 scripts/port_budgets.py --sessions $(BUDGET_DIR) --config signoff --def $(SIGNOFF_OUT)/$(RUN_TOP)/layout/final.def \
	  --instances $(FLAT_INSTANCES) --out $(BUDGET_DIR)/port_budgets.rst --json $(BUDGET_DIR)/port_budgets.json

budget-session-%: $(SEQ_COPIES)
	@mkdir -p $(budget_dir)
	@FLAT_TOP=$(RUN_TOP) FLAT_MODULE=mcg_top FLAT_MODE=$(budget_mode) FLAT_CORNER=$(budget_corner) FLAT_SDC=constraints/mcg_top.$(budget_mode).sdc \
	  FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_TYPICAL_MACROS="$(PARTITION_MACROS)" SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  FLAT_LEFS="$(TIMING_LEFS)" FLAT_LIBS="$(call timing_libs,$(budget_corner))" BUDGET_REPORT=$(budget_dir) \
	  $(FLAT_TIMING_CMD) scripts/port_budgets.tcl > $(budget_dir)/session.log 2>&1; status=$$?; \
	  grep -h "^BUDGET\|^Error" $(budget_dir)/session.log || tail -5 $(budget_dir)/session.log; exit $$status
