# Formal proofs that mutants 1 and 29 of the two-pipe lane cannot change its outputs
#
#   make mutant-proofs         every proof; fails unless each one is proved
#   make check-mutant-proofs   the same harnesses on changes that do show; fails unless each ends in a counterexample

BUILD ?= build
PROOF_DIR = $(BUILD)/proofs

# sby runs the base case and the induction side by side, so one run takes two
# threads, and the runs go one after another. Each .sby stops itself at 240 s.
PROOF_WALL_S = 300
PROOF_MUTANTS_ctrl = ctrl_index ctrl_under
PROOF_MUTANTS_fma = fma_lead_zeros fma_lead_zeros_bit0 fma_lead_zeros_bit1

.PHONY: mutant-proofs check-mutant-proofs

# $(call proof_copies,FOLDER): the mutant copies under FOLDER/mutants
proof_copies = rm -rf $(1) && mkdir -p $(1) && \
  for mutant in $(PROOF_MUTANTS_ctrl) $(PROOF_MUTANTS_fma); do \
    python3 tests/proofs/mutate.py $$mutant --out $(1)/mutants/$$mutant || exit 1; \
  done

# $(call proof_run,FOLDER,JOB,TASK): one task of tests/proofs/JOB.sby, work folder FOLDER/JOB_TASK
proof_run = start=$$(date +%s); \
  PROOF_MUTANTS=$(abspath $(1))/mutants timeout $(PROOF_WALL_S) \
    sby -f --prefix $(1)/$(2) tests/proofs/$(2).sby $(3) > $(1)/$(2)_$(3).log 2>&1; \
  status=$$?; \
  echo "$(2) $(3): sby exit $$status, $$(( $$(date +%s) - start )) s wall"; \
  grep -h "summary: *failed assertion" $(1)/$(2)_$(3).log

# A proof passes only on sby's PASS. Undecided, timed out or broken runs fail.
proof_pass = $(call proof_run,$(1),$(2),$(3)); \
  if [ $$status -ne 0 ] || [ ! -f $(1)/$(2)_$(3)/PASS ]; then \
    echo "$(2) $(3): NOT PROVED, see $(1)/$(2)_$(3).log"; exit 1; \
  fi

# A negative case passes only on a counterexample trace of the base case.
proof_counterexample = $(call proof_run,$(1),$(2),$(3)); \
  if [ $$status -ne 2 ] || [ ! -f $(1)/$(2)_$(3)/FAIL ] || [ ! -f $(1)/$(2)_$(3)/engine_0/trace.vcd ]; then \
    echo "$(2) $(3): NO COUNTEREXAMPLE, see $(1)/$(2)_$(3).log"; exit 1; \
  fi

mutant-proofs:
	@$(call proof_copies,$(PROOF_DIR)/proved)
	@$(call proof_pass,$(PROOF_DIR)/proved,mutant1,proof)
	@$(call proof_pass,$(PROOF_DIR)/proved,mutant29,proof)
	@$(call proof_pass,$(PROOF_DIR)/proved,mutant29,proof_bit0)
	@$(call proof_pass,$(PROOF_DIR)/proved,mutant29,proof_bit1)
	@$(call proof_pass,$(PROOF_DIR)/proved,path_operand,proof)
	@echo "mutant-proofs: mutants 1 and 29 proved"

# The copy script must also refuse an RTL file whose line no longer holds the text.
check-mutant-proofs:
	@$(call proof_copies,$(PROOF_DIR)/refuted)
	mkdir -p $(PROOF_DIR)/refuted/shifted/rtl
	sed 1d rtl/mcg_fp32_fma.sv > $(PROOF_DIR)/refuted/shifted/rtl/mcg_fp32_fma.sv
	! python3 tests/proofs/mutate.py fma_lead_zeros --root $(PROOF_DIR)/refuted/shifted \
	  --out $(PROOF_DIR)/refuted/shifted/mutants
	@$(call proof_counterexample,$(PROOF_DIR)/refuted,mutant1,observable)
	@$(call proof_counterexample,$(PROOF_DIR)/refuted,mutant29,free_operand)
	@$(call proof_counterexample,$(PROOF_DIR)/refuted,mutant29,short_latency)
	@$(call proof_counterexample,$(PROOF_DIR)/refuted,path_operand,first_pipe)
	@echo "check-mutant-proofs: every negative case ended in a counterexample"
