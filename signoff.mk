SIGNOFF_STAGE = 7_eco

.PHONY: signoff signoff-checks

# the whole sign-off: the design rebuilt to gds, ECO included, the sign-off command and the
# project's own checks
signoff: synth $(FLOW_DIR)/$(SIGNOFF_STAGE).odb $(FLOW_DIR)/$(SIGNOFF_STAGE).gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

# checks that the sign-off command does not make
signoff-checks: checks check-floorplan check-spares gating-proof
	tclsh scripts/banned_cells.tcl $(FLOW_DIR)/$(SIGNOFF_STAGE).v $(BANNED_LIST) $(FLOW_DIR)/$(SIGNOFF_STAGE).banned.rpt
	tclsh scripts/slack_gate.tcl $(SIGNOFF_STAGE) $(FLOW_DIR)/$(SIGNOFF_STAGE).rpt $(PENDING)
