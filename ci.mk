SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(TOP).toml
PENDING = signoff/pending
CI_STAGE ?= 7_eco
CI_RECORD = $(FLOW_DIR)/$(CI_STAGE).rpt
CI_DEF = $(FLOW_DIR)/$(CI_STAGE).def

.PHONY: level-ci ci-bench ci-flow ci-early ci-formal slack-gate slack-gate-case banned-case

# what every landing must pass at each level; the gating and mutant proofs run at both stop counts
level-ci: ci-bench ci-flow ci-early

ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$(if $(filter asmara_tdc,$(TOP)),ci-function,$(TOP)-ci-function)

# The checks' bad cases read fixed inputs, so they run with the block alone; the spare check's
# case takes a cluster from the level's own placement.
ci_cases = $(if $(filter asmara_tdc,$(TOP)),check-floorplan-case slack-gate-case banned-case check-abstract-lef-case cut-counts-case)

ci-flow: synth eco check-floorplan check-spares check-spares-case slack-gate $(ci_cases)
	tclsh scripts/banned_cells.tcl $(FLOW_DIR)/$(CI_STAGE).v $(BANNED_LIST) $(FLOW_DIR)/$(CI_STAGE).banned.rpt
	$(MAKE) equiv NETLIST=$(FLOW_DIR)/$(CI_STAGE).v
	$(if $(ci_cases),$(MAKE) equiv-case)

ci-formal: gating-proof-case mutant-proofs-case
	$(MAKE) --no-print-directory LEVEL=asmara_tdc gating-proof mutant-proofs
	$(MAKE) --no-print-directory LEVEL=asmara_tdc4 gating-proof mutant-proofs

ci-early: $(CI_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_DEF) -j 8

slack-gate: $(CI_RECORD)
	tclsh scripts/slack_gate.tcl $(CI_STAGE) $(CI_RECORD) $(PENDING)

# the gate must refuse a negative slack and a router violation that the pending list does not name
slack-gate-case:
	! tclsh scripts/slack_gate.tcl case tests/cases/slack_gate_negative.rpt $(PENDING)
	! tclsh scripts/slack_gate.tcl case tests/cases/slack_gate_violations.rpt $(PENDING)

# the banned-cell report must reject a netlist that holds a banned cell (exit 1, not a read error)
banned-case: $(BANNED_LIST)
	tclsh scripts/banned_cells.tcl tests/cases/banned_cell_netlist.v $(BANNED_LIST) build/celllist/banned_case.rpt; test $$? -eq 1
