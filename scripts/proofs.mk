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

# the start join with a window written into the head on every start must differ from the original
PROOF_CASE = tests/cases/start_join_head_always.sed

mutant-proofs-case: proof-sources
	@mkdir -p $(PROOFS_DIR)/case/sources
	cp $(PROOF_SOURCES)/* $(PROOFS_DIR)/case/sources/
	sed -f $(PROOF_CASE) rtl/start_join.sv | sed 's/^module start_join /module start_join_mutant /' > $(PROOFS_DIR)/case/sources/start_join_mutant.sv
	! sed 's/^module start_join_mutant /module start_join /' $(PROOFS_DIR)/case/sources/start_join_mutant.sv | cmp -s - rtl/start_join.sv
	@$(call run_proof,start_join_miter,tests/formal/start_join_miter.sby,$(PROOFS_DIR)/case/start_join_miter,$(PROOFS_DIR)/case/sources); \
	  test "$$verdict" = FAIL -a $$status -ne 0
	grep -q 'counterexample trace' $(PROOFS_DIR)/case/start_join_miter.log
	grep 'failed assertion' $(PROOFS_DIR)/case/start_join_miter.log | head -1
