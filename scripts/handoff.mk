# Hand-off views checked against the routed level that they stand for
#
#   make handoff-checks          every check below on every level
#   make handoff-manifest        each hand-off folder holds every view, as its SHA-256 list says
#   make abstract-check          each LEF against the level's routed DEF
#   make view-timing             each Liberty view against a timing session of its level, every corner
#   make netlist-check           each hand-off netlist against one written afresh from the database
#   make views-against-flat      the top's sign-off on the partitions' views against flat timing
#   make check-handoff-scripts   the checks on inputs that they must reject
#   make handoff-p2              the two-pipe derivative's views and its manifest
#   make handoff-checks-p2       every check above on the derivative (VARIANT=p2)
#
# Each check also runs for one level, as abstract-check-mcg_lane. The checks read
# build/LEVEL/handoff, the signed-off databases (the ECO's at the top) and
# build/signoff, and write to build/checks/handoff (build/checks_p2/handoff for
# the derivative).

HANDOFF_CHECKS = $(CHECKS_DIR)/handoff
HANDOFF_CASES = tests/cases/handoff
handoff_names = $(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

# A view may differ from its level by at most this much on any arc, as the run
# record Hand-off views against their levels derives in its section Tolerance.
VIEW_TOLERANCE_PS = 5

# The tables are read at two of their own index points, so no interpolation in
# slew comes into the comparison.
VIEW_SLEWS = 0 40

.PHONY: handoff-checks handoff-manifest abstract-check view-timing netlist-check views-against-flat check-handoff-scripts \
  handoff-p2 handoff-checks-p2 handoff-manifest-mcg_normgen_p2 handoff-mcg_normgen_p2 release-manifest-p2

# The derivative hands off its own lane and top. Its generator's views are release
# 1.1's files. The manifest check holds them to their 1.1 sums and make
# generator-checksum holds the DEF, so 1.1's abstract, timing and netlist checks
# stand for them.
ifeq ($(VARIANT),p2)
HANDOFF_LEVELS = $(P2_LEVELS)
else
HANDOFF_LEVELS = $(LEVELS)
endif

handoff-checks:
	@status=0; \
	for check in handoff-manifest abstract-check view-timing netlist-check views-against-flat; do \
	  $(MAKE) --no-print-directory -k $$check || status=1; \
	done; \
	exit $$status

ifeq ($(VARIANT),p2)
handoff-manifest: $(addprefix handoff-manifest-,$(HANDOFF_LEVELS)) handoff-manifest-mcg_normgen_p2 release-manifest-p2
else
handoff-manifest: $(addprefix handoff-manifest-,$(HANDOFF_LEVELS))
endif
abstract-check: $(addprefix abstract-check-,$(HANDOFF_LEVELS))
view-timing: $(addprefix view-timing-,$(HANDOFF_LEVELS))
netlist-check: $(addprefix netlist-check-,$(HANDOFF_LEVELS))

# manifest, with a derivative level's views named after its module
handoff-manifest-%:
	@test -s $(BUILD)/$*/handoff/SHA256SUMS || { echo "$(BUILD)/$*/handoff/SHA256SUMS is missing"; exit 1; }
	@cd $(BUILD)/$*/handoff && wanted="$$(printf '%s\n' $(call handoff_names,$(call run_module,$*)) | sort)"; \
	  listed="$$(awk '{print $$2}' SHA256SUMS | sort)"; present="$$(ls | grep -vx SHA256SUMS | sort)"; \
	  if [ "$$listed" != "$$wanted" ] || [ "$$present" != "$$wanted" ]; then \
	    echo "$*: the hand-off holds" $$present "and lists" $$listed "against" $$wanted; exit 1; fi
	cd $(BUILD)/$*/handoff && sha256sum --check --strict --quiet SHA256SUMS
	@echo "MANIFEST $* PASS"

# abstract
abstract-check-%:
	python3 scripts/check_abstract.py --lef $(BUILD)/$*/handoff/$(call run_module,$*).lef --def $(call run_layout_dir,$*)/final.def --tech $(TECH_LEF)

# Timing views. Each session reads the level as its sign-off did (netlist and
# parasitics of the sign-off run, the corner's cells, and at the top the
# partitions' views of that corner) with the constraints that the views were
# written from. The derivative's top was signed off on the derivative's lane views
# and the 1.x generator views.
view_level = $(word 1,$(subst -, ,$*))
view_module = $(call run_module,$(view_level))
view_corner = $(word 2,$(subst -, ,$*))
view_report = $(HANDOFF_CHECKS)/$(view_level)/timing_$(view_corner)
view_partition_libs = $(BUILD)/$(if $(filter %_p2,$(view_level)),mcg_lane_p2,mcg_lane)/mcg_lane_$(view_corner).lib \
  $(BUILD)/mcg_normgen/mcg_normgen_$(view_corner).lib

view-timing-session-%: $(SEQ_COPIES)
	@mkdir -p $(HANDOFF_CHECKS)/$(view_level)
	@VIEW_LEVEL=$(view_module) VIEW_CORNER=$(view_corner) VIEW_SLEWS="$(VIEW_SLEWS)" \
	  VIEW_BLOCKS="$(if $(filter mcg_top,$(view_module)),$(PARTITIONS))" \
	  VIEW_LIBS="$(call timing_libs,$(view_corner)) $(if $(filter mcg_top,$(view_module)),$(view_partition_libs))" \
	  VIEW_NETLIST=$(SIGNOFF_OUT)/$(view_level)/layout/final.v VIEW_SPEF=$(SIGNOFF_OUT)/$(view_level)/parasitics/$(view_corner).spef \
	  VIEW_SDC=$(call run_layout_dir,$(view_level))/views.sdc VIEW_REPORT=$(view_report).tsv \
	  $(VIEW_TIMING_CMD) scripts/view_timing.tcl > $(view_report).log 2>&1; status=$$?; \
	  grep -h "^VIEW\|^Error" $(view_report).log; exit $$status

view-timing-%: $(foreach corner,$(CORNERS),view-timing-session-%-$(corner))
	python3 scripts/view_timing.py --tolerance $(VIEW_TOLERANCE_PS) --json $(HANDOFF_CHECKS)/$*/view_timing.json \
	  $(foreach corner,$(CORNERS),--corner $(corner) $(BUILD)/$*/handoff/$(call run_module,$*)_$(corner).lib $(HANDOFF_CHECKS)/$*/timing_$(corner).tsv)

# netlist
netlist-check-%:
	@mkdir -p $(HANDOFF_CHECKS)/$*
	@NETLIST_DB=$(call run_layout_dir,$*)/10_final.odb NETLIST_OUT=$(HANDOFF_CHECKS)/$*/database.v \
	  $(HANDOFF_DB_CMD) scripts/handoff_netlist.tcl > $(HANDOFF_CHECKS)/$*/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECKS)/$*/netlist.log; exit 1; }
	python3 scripts/compare_netlists.py $(BUILD)/$*/handoff/$(call run_module,$*).v $(HANDOFF_CHECKS)/$*/database.v --top $(call run_module,$*)

# The flat sessions come from make flat-timing, on the same sign-off outputs.
views-against-flat:
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/compare_flat.py --signoff $(SIGNOFF_OUT)/$(RUN_TOP) --flat $(CHECKS_DIR)/flat/$(RUN_TOP) \
	  --partitions $(INSTANCE_NAMES) --tolerance $(VIEW_TOLERANCE_PS) --json $(HANDOFF_CHECKS)/views_against_flat.json

# The two-pipe derivative (release 2.0). Its lane and top are gathered as any level
# is. Its manifest lists every file of the three hand-off folders by its path from
# the build folder, and the generator's files with the sums of release 1.1's
# hand-off. Those files are kept, not written again, because the GDS merge writes
# dates into the file and make cannot rebuild the 1.1 GDS byte for byte.
GENERATOR_1_1_VIEWS = \
  12262aa517c2eef6f0a32d45e1ce61cd1c4517b35ea7f3634626c4b976e00222:mcg_normgen.func.sdc \
  be9b9d7cb239acdffd8db04c64cc7a35ff29e0fb6c1ae1b5769c328b1b5d4504:mcg_normgen.gds \
  18720ec3bf02ad4608c8560aedb5c06dfe04ee4bed89a846e3b5f408edb778b4:mcg_normgen.lef \
  ab3fdb7a8d879cfa1068abc1827781d2a7c3fed13d03ed0998ec8f3fd444eebd:mcg_normgen.shift.sdc \
  a37ef411b97042b3c46e0e3060c7069ecd51b74fc2b9b9cbafa0f8e3ecec3f36:mcg_normgen.spef \
  01a9447d5a43a09966c3bda42b64a08c6ae108062c8e679c6337f0b1d833d6d9:mcg_normgen.v \
  5dd1a163ffe4aac69c31923c0c8b1599b1f20b306194b8622dc5b3df5a05bb26:mcg_normgen_FF.lib \
  140c6bc76507e34ce5dfcc9192332c934574c17688a20ff1108b59eec1d26e99:mcg_normgen_SS.lib \
  160a6d5afb3efe352a93f86e7832cc6d4c3f6d309b64bd68b34e04afca08c868:mcg_normgen_TT.lib
GENERATOR_HANDOFF = $(BUILD)/mcg_normgen/handoff
P2_MANIFEST = $(BUILD)/handoff_p2/SHA256SUMS

generator_1_1_sums = printf '%s  %s\n' $(subst :, ,$(GENERATOR_1_1_VIEWS))

# the derivative's manifest as the three folders of build folder $(1) give it
p2_manifest = { sed 's|  |  mcg_lane_p2/handoff/|' $(1)/mcg_lane_p2/handoff/SHA256SUMS \
  && $(generator_1_1_sums) | sed 's|  |  mcg_normgen/handoff/|' \
  && sed 's|  |  mcg_top_p2/handoff/|' $(1)/mcg_top_p2/handoff/SHA256SUMS; }

handoff-p2:
	$(MAKE) --no-print-directory handoff-mcg_lane_p2
	$(MAKE) --no-print-directory handoff-mcg_normgen_p2
	$(MAKE) --no-print-directory handoff-mcg_top_p2
	@mkdir -p $(dir $(P2_MANIFEST))
	$(call p2_manifest,$(BUILD)) > $(P2_MANIFEST)

handoff-checks-p2:
	$(MAKE) --no-print-directory VARIANT=p2 handoff-checks

# The generator's folder holds release 1.1's nine files, each with its 1.1 sum.
# The GDS merge writes its dates into the file, so a GDS merged again from the
# same layout passes on the SHA-256 of its other bytes instead
# (scripts/gds_sum.py).
GENERATOR_1_1_GDS_DATE_FREE = 5bab7a1924db829b05bb081b618ec5f14c70354a802123bd784400ee88938871
generator_1_1_gds = $(patsubst %:mcg_normgen.gds,%,$(filter %:mcg_normgen.gds,$(GENERATOR_1_1_VIEWS)))

handoff-manifest-mcg_normgen_p2:
	@cd $(GENERATOR_HANDOFF) || exit 1; wanted="$$(printf '%s\n' $(call handoff_names,mcg_normgen) | sort)"; \
	  present="$$(ls | grep -vx SHA256SUMS | sort)"; \
	  if [ "$$present" != "$$wanted" ]; then echo "mcg_normgen_p2: $(GENERATOR_HANDOFF) holds" $$present "against" $$wanted; exit 1; fi
	cd $(GENERATOR_HANDOFF) && $(generator_1_1_sums) | grep -v '  mcg_normgen.gds$$' | sha256sum --check --strict --quiet
	@cd $(GENERATOR_HANDOFF) && if [ "$$(sha256sum < mcg_normgen.gds)" = "$(generator_1_1_gds)  -" ]; then \
	  echo "mcg_normgen.gds: release 1.1's file"; \
	else \
	  sum=$$(python3 $(CURDIR)/scripts/gds_sum.py mcg_normgen.gds) || exit 1; sum=$${sum%% *}; \
	  if [ "$$sum" != "$(GENERATOR_1_1_GDS_DATE_FREE)" ]; then \
	    echo "mcg_normgen.gds: FAILED, its date-free SHA-256 $$sum is not release 1.1's"; exit 1; \
	  fi; \
	  echo "mcg_normgen.gds: release 1.1's layout merged at other dates (date-free SHA-256 $$sum)"; \
	fi
	@echo "MANIFEST mcg_normgen_p2 PASS (release 1.1's generator)"

# The generator's hand-off folder, gathered from its 1.x layout with the
# derivative's run of it, whose parasitics give the 1.1 Liberty views byte for byte.
handoff-mcg_normgen_p2:
	$(MAKE) --no-print-directory LEVEL=mcg_normgen handoff SIGNOFF_REPORT=$(SIGNOFF_OUT)/mcg_normgen_p2/report.json \
	  SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/mcg_normgen_p2/parasitics

release-manifest-p2:
	$(call p2_manifest,$(BUILD)) | cmp - $(P2_MANIFEST)
	@echo "MANIFEST release 2.0 PASS"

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
# A case folder stands in for release 1.1's generator hand-off, and the sums of
# the good one for its manifest.
generator_case = $(MAKE) --no-print-directory handoff-manifest-mcg_normgen_p2 GENERATOR_HANDOFF=$(HANDOFF_CASES)/generator/$(1) \
  GENERATOR_1_1_VIEWS="$$(cd $(HANDOFF_CASES)/generator/good && sha256sum * | sed 's/  /:/' | tr '\n' ' ')"
# A folder of the good case with a sample GDS in place of its stand-in: the
# 1.1 sums name the sample as first written, and the folder holds it written
# at a later date, or with an edge moved.
redated_case = rm -rf $(HANDOFF_SELF_TEST)/$(1) && cp -r $(HANDOFF_CASES)/generator/good $(HANDOFF_SELF_TEST)/$(1) \
  && python3 scripts/gds_sum.py --sample first --out $(HANDOFF_SELF_TEST)/first.gds \
  && python3 scripts/gds_sum.py --sample $(2) --out $(HANDOFF_SELF_TEST)/$(1)/mcg_normgen.gds \
  && $(MAKE) --no-print-directory handoff-manifest-mcg_normgen_p2 GENERATOR_HANDOFF=$(HANDOFF_SELF_TEST)/$(1) \
  GENERATOR_1_1_VIEWS="$$(cd $(HANDOFF_CASES)/generator/good && sha256sum * | grep -v ' mcg_normgen.gds$$' | sed 's/  /:/' | tr '\n' ' ') \
  $$(sha256sum < $(HANDOFF_SELF_TEST)/first.gds | cut -d' ' -f1):mcg_normgen.gds" \
  GENERATOR_1_1_GDS_DATE_FREE=$$(python3 scripts/gds_sum.py $(HANDOFF_SELF_TEST)/first.gds | cut -d' ' -f1)
release_case = $(MAKE) --no-print-directory release-manifest-p2 BUILD=$(HANDOFF_CASES)/release P2_MANIFEST=$(1)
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
	@$(call generator_case,good) > $(HANDOFF_SELF_TEST)/generator_good.log || { cat $(HANDOFF_SELF_TEST)/generator_good.log; exit 1; }
	$(call must_reject,$(call generator_case,changed),mcg_normgen.v: FAILED)
	@python3 scripts/gds_sum.py --self-test
	@$(call redated_case,redated,later) > $(HANDOFF_SELF_TEST)/generator_redated.log \
	  || { cat $(HANDOFF_SELF_TEST)/generator_redated.log; exit 1; }
	@grep -q "release 1.1's layout merged at other dates" $(HANDOFF_SELF_TEST)/generator_redated.log \
	  || { cat $(HANDOFF_SELF_TEST)/generator_redated.log; echo "check-handoff-scripts: the later GDS was not judged by its date-free sum"; exit 1; }
	$(call must_reject,$(call redated_case,moved,moved),its date-free SHA-256)
	@$(call p2_manifest,$(HANDOFF_CASES)/release) > $(HANDOFF_SELF_TEST)/release.sha256
	@$(call release_case,$(HANDOFF_SELF_TEST)/release.sha256) > $(HANDOFF_SELF_TEST)/release_good.log \
	  || { cat $(HANDOFF_SELF_TEST)/release_good.log; exit 1; }
	$(call must_reject,$(call release_case,$(HANDOFF_CASES)/release/stale.sha256),release/stale.sha256 differ)
