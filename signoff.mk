SIGNOFF_STAGE = 7_eco
CHANGE_CHECKS_DIR = build/checks/change

.PHONY: signoff signoff-checks signoff-change signoff-change-checks

# the whole sign-off: the base rebuilt to gds, ECO included, the sign-off command and the project's
# own checks; then release 1.2's change on that base and the same again
signoff: synth $(FLOW_DIR)/$(SIGNOFF_STAGE).odb $(FLOW_DIR)/$(SIGNOFF_STAGE).gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	$(MAKE) -k signoff-change || status=1; \
	exit $$status

# checks that the sign-off command does not make
signoff-checks: checks check-floorplan check-spares
	tclsh scripts/banned_cells.tcl $(FLOW_DIR)/$(SIGNOFF_STAGE).v $(BANNED_LIST) $(FLOW_DIR)/$(SIGNOFF_STAGE).banned.rpt
	tclsh scripts/slack_gate.tcl $(SIGNOFF_STAGE) $(FLOW_DIR)/$(SIGNOFF_STAGE).rpt $(PENDING)

signoff-change: eco-sources eco-synth eco-diff $(FLOW_DIR)/$(CHANGE_STAGE).odb $(FLOW_DIR)/$(CHANGE_STAGE).gds
	status=0; \
	$(SIGNOFF) run $(CHANGE_CONFIG) || status=1; \
	$(MAKE) -k signoff-change-checks || status=1; \
	exit $$status

# the project's own checks on the changed layout, with the patched RTL where they read RTL
signoff-change-checks:
	$(MAKE) -k checks XPROP_RTL="$(ECO_RTL_FILES)" CHECKS_DIR=$(CHANGE_CHECKS_DIR) check_stage=$(CHANGE_STAGE) \
	  CLOCK_LAYOUT=$(FLOW_DIR)/$(CHANGE_STAGE).def CHECK_CHAINS=$(FLOW_DIR)/$(CHANGE_STAGE)_scan_chains.txt
	tclsh scripts/banned_cells.tcl $(FLOW_DIR)/$(CHANGE_STAGE).v $(BANNED_LIST) $(FLOW_DIR)/$(CHANGE_STAGE).banned.rpt
	tclsh scripts/slack_gate.tcl $(CHANGE_STAGE) $(FLOW_DIR)/$(CHANGE_STAGE).rpt $(PENDING)
