# proofs that four mutants of the sign-off's mutant check cannot be seen, at the level's stop count
PROOFS_DIR ?= $(BUILD)/proofs
PROOF_SOURCES = $(PROOFS_DIR)/sources
PROOFS = start_join_cut start_join_miter table_port_cut apb_bridge_held correction_table_miter apb_bridge_reset encoder_reset

.PHONY: mutant-proofs mutant-proofs-case proof-sources

# mutated copies, each renamed so that a miter holds it beside the original: copy, case, module
mutant_copy = sed -f tests/cases/$(2).sed rtl/$(3).sv | sed 's/^module $(3) /module $(3)_mutant /' > $(PROOF_SOURCES)/$(1).sv; \
  sed -f tests/cases/$(2).sed rtl/$(3).sv | cmp -s - rtl/$(3).sv && { echo "proofs: $(2).sed changes nothing" >&2; exit 1; }; \
  grep -q '^module $(3)_mutant ' $(PROOF_SOURCES)/$(1).sv

proof-sources:
	@mkdir -p $(PROOF_SOURCES)
	@$(call mutant_copy,start_join_mutant,start_join_second_entry_always,start_join)
	@$(call mutant_copy,correction_table_mutant,correction_table_lookup_ignored,correction_table)
	@$(call mutant_copy,therm_encoder_mutant,therm_encoder_valid_no_reset,therm_encoder)
	@$(call mutant_copy,sync_2ff_mutant,sync_2ff_first_stage_no_reset,sync_2ff)
	sed -e 's/^module apb_bridge_tdc /module apb_bridge_tdc_mutant /' -e 's/^  sync_2ff u_req_sync /  sync_2ff_mutant u_req_sync /' \
	  rtl/apb_bridge_tdc.sv > $(PROOF_SOURCES)/apb_bridge_tdc_mutant.sv
	test "$$(grep -c '^module apb_bridge_tdc_mutant \|^  sync_2ff_mutant u_req_sync ' $(PROOF_SOURCES)/apb_bridge_tdc_mutant.sv)" = 2

# one proof at the level's stop count: name, sby file, work folder, mutated copies
# A proof that runs out of time leaves no verdict, which fails like any other.
PROOF_SECONDS ?= 900
run_proof = verdict=; status=1; \
  sed 's/-G N_STOP=[0-9]* /-G N_STOP=$(STOP_COUNT) /; s/^chparam -set N_STOP [0-9]* /chparam -set N_STOP $(STOP_COUNT) /' $(2) > $(3).sby; \
  if grep -q 'N_STOP' $(2) && ! grep -q -- '-G N_STOP=$(STOP_COUNT) ' $(3).sby; then \
    echo "mutant-proofs $(1): no stop count of $(STOP_COUNT) in $(3).sby"; \
  else \
    start=$$(date +%s); PROOF_SOURCES=$(abspath $(4)) timeout $(PROOF_SECONDS) sby -f -d $(3) $(3).sby > $(3).log 2>&1; status=$$?; \
    verdict=$$(grep -o 'DONE ([A-Z]*' $(3).log | tail -1 | cut -c7-); \
    echo "mutant-proofs $(1) N_STOP=$(STOP_COUNT): $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, see $(3).log"; \
  fi

mutant-proofs: proof-sources
	@failed=0; for proof in $(PROOFS); do \
	  $(call run_proof,$$proof,tests/formal/$$proof.sby,$(PROOFS_DIR)/$$proof,$(PROOF_SOURCES)); \
	  test "$$verdict" = PASS -a $$status -eq 0 || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant-proofs PASS: $(words $(PROOFS)) proofs at N_STOP=$(STOP_COUNT)"; \
	else echo "mutant-proofs FAIL: $$failed of $(words $(PROOFS)) proofs not proved"; exit 1; fi

# bad cases, each of which its proof must fail with a counterexample: proof, case, module
PROOF_CASES = start_join_cut:sweep_ctrl_armed_after_start:sweep_ctrl \
  start_join_miter:start_join_head_always:start_join \
  table_port_cut:apb_bridge_tdc_table_outside_gap:apb_bridge_tdc \
  apb_bridge_held:apb_bridge_pclk_load_inverted:apb_bridge_pclk \
  correction_table_miter:correction_table_lookup_wrong_half:correction_table \
  apb_bridge_reset:sync_2ff_second_stage_no_reset:sync_2ff \
  encoder_reset:therm_encoder_valid_reset_high:therm_encoder

# A miter takes the mutated module as its mutant copy, and any other proof reads it in place of
# the module, so the proof itself is run unchanged.
mutant-proofs-case: proof-sources
	@failed=0; for entry in $(PROOF_CASES); do \
	  proof=$${entry%%:*}; bad_case=$${entry#*:}; bad_case=$${bad_case%:*}; module=$${entry##*:}; \
	  folder=$(PROOFS_DIR)/case/$$proof; \
	  rm -rf $$folder; mkdir -p $$folder/sources; cp $(PROOF_SOURCES)/* $$folder/sources/; \
	  sed -f tests/cases/$$bad_case.sed rtl/$$module.sv > $$folder/$$module.sv; \
	  if grep -q "^\$$PROOF_SOURCES/$${module}_mutant.sv$$" tests/formal/$$proof.sby; then \
	    sed "s/^module $$module /module $${module}_mutant /" $$folder/$$module.sv > $$folder/sources/$${module}_mutant.sv; \
	    cp tests/formal/$$proof.sby $$folder/case.sby; \
	  else \
	    cp $$folder/$$module.sv $$folder/sources/; \
	    sed "s|^rtl/$$module.sv$$|\$$PROOF_SOURCES/$$module.sv|" tests/formal/$$proof.sby > $$folder/case.sby; \
	  fi; \
	  if cmp -s $$folder/$$module.sv rtl/$$module.sv; then \
	    echo "mutant-proofs-case $$proof: $$bad_case.sed changes nothing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! grep -q "^\$$PROOF_SOURCES/$$module\(_mutant\)\?.sv$$" $$folder/case.sby; then \
	    echo "mutant-proofs-case $$proof: $$bad_case.sed is not read"; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(call run_proof,$$proof,$(PROOFS_DIR)/case/$$proof/case.sby,$(PROOFS_DIR)/case/$$proof/proof,$(PROOFS_DIR)/case/$$proof/sources); \
	  if test "$$verdict" = FAIL -a $$status -ne 0 && grep -q 'counterexample trace' $$folder/proof.log; then \
	    grep -o 'failed assertion .*' $$folder/proof.log | head -1; \
	  else \
	    echo "mutant-proofs-case $$proof: $$bad_case.sed gives no counterexample"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "mutant-proofs-case PASS: $(words $(PROOF_CASES)) bad cases fail at N_STOP=$(STOP_COUNT)"; \
	else echo "mutant-proofs-case FAIL: $$failed of $(words $(PROOF_CASES)) bad cases not caught"; exit 1; fi
