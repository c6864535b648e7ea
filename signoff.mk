SIGNOFF_FINAL_NETLIST = $(FLOW_DIR)/6_final.v

.PHONY: signoff signoff-checks

# the whole sign-off: rebuild to gds, the sign-off command, then the project's own checks
signoff: synth $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

# checks that the sign-off command does not make
signoff-checks: checks check-floorplan
	tclsh scripts/banned_cells.tcl $(SIGNOFF_FINAL_NETLIST) $(BANNED_LIST) $(FLOW_DIR)/6_final.banned.rpt
	tclsh scripts/slack_gate.tcl 6_final $(FLOW_DIR)/6_final.rpt $(PENDING)
