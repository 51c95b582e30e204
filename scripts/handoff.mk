# Hand-off views checked against the routed level that they stand for
#
#   make handoff-checks          every check below on every level
#   make handoff-manifest        each hand-off folder holds every view, as its SHA-256 list says
#   make abstract-check          each LEF against the level's routed DEF
#   make view-timing             each Liberty view against a timing session of its level, every corner
#   make netlist-check           each hand-off netlist against one written afresh from the database
#   make views-against-flat      the top's sign-off on the partitions' views against flat timing
#   make check-handoff-scripts   the checks on inputs that they must reject
#
# Each check also runs for one level, as abstract-check-mcg_lane. The checks read
# build/LEVEL/handoff, the signed-off databases (the ECO's at the top) and
# build/signoff, and write to build/checks/handoff.

HANDOFF_CHECKS = $(CHECKS_DIR)/handoff
HANDOFF_CASES = tests/cases/handoff
handoff_names = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

# A view may differ from its level by at most this much on any arc, as the run
# record Hand-off views against their levels derives in its section Tolerance.
VIEW_TOLERANCE_PS = 5

# The tables are read at two of their own index points, so no interpolation in
# slew comes into the comparison.
VIEW_SLEWS = 0 40

.PHONY: handoff-checks handoff-manifest abstract-check view-timing netlist-check views-against-flat check-handoff-scripts

handoff-checks:
	@status=0; \
	for check in handoff-manifest abstract-check view-timing netlist-check views-against-flat; do \
	  $(MAKE) --no-print-directory -k $$check || status=1; \
	done; \
	exit $$status

handoff-manifest: $(addprefix handoff-manifest-,$(LEVELS))
abstract-check: $(addprefix abstract-check-,$(LEVELS))
view-timing: $(addprefix view-timing-,$(LEVELS))
netlist-check: $(addprefix netlist-check-,$(LEVELS))

# manifest
handoff-manifest-%:
	@test -s $(BUILD)/$*/handoff/SHA256SUMS || { echo "$(BUILD)/$*/handoff/SHA256SUMS is missing"; exit 1; }
	@cd $(BUILD)/$*/handoff && wanted="$$(printf '%s\n' $(call handoff_names,$*) | sort)"; \
	  listed="$$(awk '{print $$2}' SHA256SUMS | sort)"; present="$$(ls | grep -vx SHA256SUMS | sort)"; \
	  if [ "$$listed" != "$$wanted" ] || [ "$$present" != "$$wanted" ]; then \
	    echo "$*: the hand-off holds" $$present "and lists" $$listed "against" $$wanted; exit 1; fi
	cd $(BUILD)/$*/handoff && sha256sum --check --strict --quiet SHA256SUMS
	@echo "MANIFEST $* PASS"

# abstract
abstract-check-%:
	python3 scripts/check_abstract.py --lef $(BUILD)/$*/handoff/$*.lef --def $(call layout_dir,$*)/final.def --tech $(TECH_LEF)

# Timing views. Each session reads the level as its sign-off did (netlist and
# parasitics of the sign-off run, the corner's cells, and at the top the
# partitions' views of that corner) with the constraints that the views were
# written from.
view_level = $(word 1,$(subst -, ,$*))
view_corner = $(word 2,$(subst -, ,$*))
view_report = $(HANDOFF_CHECKS)/$(view_level)/timing_$(view_corner)

view-timing-session-%: $(SEQ_COPIES)
	@mkdir -p $(HANDOFF_CHECKS)/$(view_level)
	@VIEW_LEVEL=$(view_level) VIEW_CORNER=$(view_corner) VIEW_SLEWS="$(VIEW_SLEWS)" \
	  VIEW_BLOCKS="$(if $(filter mcg_top,$(view_level)),$(PARTITIONS))" \
	  VIEW_LIBS="$(call timing_libs,$(view_corner)) $(if $(filter mcg_top,$(view_level)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_$(view_corner).lib))" \
	  VIEW_NETLIST=$(SIGNOFF_OUT)/$(view_level)/layout/final.v VIEW_SPEF=$(SIGNOFF_OUT)/$(view_level)/parasitics/$(view_corner).spef \
	  VIEW_SDC=$(call layout_dir,$(view_level))/views.sdc VIEW_REPORT=$(view_report).tsv \
	  $(VIEW_TIMING_CMD) scripts/view_timing.tcl > $(view_report).log 2>&1; status=$$?; \
	  grep -h "^VIEW\|^Error" $(view_report).log; exit $$status

view-timing-%: $(foreach corner,$(CORNERS),view-timing-session-%-$(corner))
	python3 scripts/view_timing.py --tolerance $(VIEW_TOLERANCE_PS) --json $(HANDOFF_CHECKS)/$*/view_timing.json \
	  $(foreach corner,$(CORNERS),--corner $(corner) $(BUILD)/$*/handoff/$*_$(corner).lib $(HANDOFF_CHECKS)/$*/timing_$(corner).tsv)

# netlist
netlist-check-%:
	@mkdir -p $(HANDOFF_CHECKS)/$*
	@NETLIST_DB=$(call layout_dir,$*)/10_final.odb NETLIST_OUT=$(HANDOFF_CHECKS)/$*/database.v \
	  $(HANDOFF_DB_CMD) scripts/handoff_netlist.tcl > $(HANDOFF_CHECKS)/$*/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECKS)/$*/netlist.log; exit 1; }
	python3 scripts/compare_netlists.py $(BUILD)/$*/handoff/$*.v $(HANDOFF_CHECKS)/$*/database.v --top $*

# The flat sessions come from make flat-timing, on the same sign-off outputs.
views-against-flat:
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/compare_flat.py --signoff $(SIGNOFF_OUT)/mcg_top --flat $(CHECKS_DIR)/flat/mcg_top \
	  --partitions $(INSTANCE_NAMES) --tolerance $(VIEW_TOLERANCE_PS) --json $(HANDOFF_CHECKS)/views_against_flat.json

# Self-tests. Each check passes its good case and rejects each bad one with the
# message that the case was made for.
HANDOFF_SELF_TEST = $(HANDOFF_CHECKS)/self_test

# $(1) command, $(2) the text that its failure must print
define must_reject
	@$(1) > $(HANDOFF_SELF_TEST)/last.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF '$(2)' $(HANDOFF_SELF_TEST)/last.log; then \
	  cat $(HANDOFF_SELF_TEST)/last.log; echo "check-handoff-scripts: expected a failure with '$(2)'"; exit 1; \
	fi; \
	echo "rejected as expected: $(2)"
endef

abstract_case = python3 scripts/check_abstract.py --lef $(HANDOFF_CASES)/abstract/$(1).lef \
  --def $(HANDOFF_CASES)/abstract/part.def --tech $(TECH_LEF)
netlist_case = python3 scripts/compare_netlists.py $(HANDOFF_CASES)/netlist/$(1).v $(HANDOFF_CASES)/netlist/database.v --top part
liberty_case = python3 scripts/view_timing.py --corner SS $(HANDOFF_CASES)/liberty/$(1).lib $(HANDOFF_CASES)/liberty/part_SS.tsv
signed_off_case = python3 scripts/signed_off.py --report $(HANDOFF_CASES)/signed_off/report.json \
  --file $(HANDOFF_CASES)/signed_off/$(1).def --name build/part/final.def
views_flat_case = python3 scripts/compare_flat.py --signoff $(HANDOFF_CASES)/flat/signoff --flat $(HANDOFF_CASES)/flat/$(1) \
  --partitions u_lane0 u_normgen --sessions func_SS

check-handoff-scripts:
	@rm -rf $(HANDOFF_SELF_TEST) && mkdir -p $(HANDOFF_SELF_TEST)
	@$(call abstract_case,good) > $(HANDOFF_SELF_TEST)/abstract_good.log || { cat $(HANDOFF_SELF_TEST)/abstract_good.log; exit 1; }
	$(call must_reject,$(call abstract_case,pin_moved),fault: pin data_in[0]: 1 LEF shapes and 1 DEF shapes have no match)
	$(call must_reject,$(call abstract_case,pin_missing),fault: pin data_out[0] is in the DEF but not in the LEF)
	@$(call netlist_case,handed_off) > $(HANDOFF_SELF_TEST)/netlist_good.log || { cat $(HANDOFF_SELF_TEST)/netlist_good.log; exit 1; }
	$(call must_reject,$(call netlist_case,swapped),fault: part: data_in_0__port_buffer1/Y meets word[1])
	@$(call liberty_case,part_SS) > $(HANDOFF_SELF_TEST)/liberty_good.log || { cat $(HANDOFF_SELF_TEST)/liberty_good.log; exit 1; }
	$(call must_reject,$(call liberty_case,part_SS_setup_off),worst data_in[0] setup rise by -8.80 ps)
	$(call must_reject,$(call liberty_case,part_SS_pin_cap),worst ready early rise by +27.65 ps)
	@$(call signed_off_case,part) > $(HANDOFF_SELF_TEST)/signed_off_good.log || { cat $(HANDOFF_SELF_TEST)/signed_off_good.log; exit 1; }
	$(call must_reject,$(call signed_off_case,part_changed),is not the build/part/final.def that was signed off)
	@$(call views_flat_case,good) > $(HANDOFF_SELF_TEST)/flat_good.log || { cat $(HANDOFF_SELF_TEST)/flat_good.log; exit 1; }
	$(call must_reject,$(call views_flat_case,views_optimistic),is 14.0 ps below the views)
