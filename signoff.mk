SIGNOFF_STAGE = 7_eco

.PHONY: level-signoff signoff-checks level-signoff-power125

# the whole sign-off: the design rebuilt to gds, ECO included, the sign-off command and the
# project's own checks
level-signoff: synth $(FLOW_DIR)/$(SIGNOFF_STAGE).odb $(FLOW_DIR)/$(SIGNOFF_STAGE).gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

# checks that the sign-off command does not make
signoff-checks: checks check-floorplan check-spares gating-proof mutant-proofs
	tclsh scripts/banned_cells.tcl $(FLOW_DIR)/$(SIGNOFF_STAGE).v $(BANNED_LIST) $(FLOW_DIR)/$(SIGNOFF_STAGE).banned.rpt
	tclsh scripts/slack_gate.tcl $(SIGNOFF_STAGE) $(FLOW_DIR)/$(SIGNOFF_STAGE).rpt $(PENDING)

# power of the 125 MHz grade on the workload, the bench run at 8 ns
# The bench keeps pclk at its own 20 ns, as func125 has it. The total adds the macros' own
# figures, as the check does.
POWER125_OUT ?= build/signoff/$(TOP)-power125
level-signoff-power125: $(FLOW_DIR)/$(SIGNOFF_STAGE).odb $(FLOW_DIR)/$(SIGNOFF_STAGE).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D power_mode=func125 -D "power_args= +period_ns=8.0" --only power -j 8 --out $(POWER125_OUT)
	test -s $(POWER125_OUT)/power/instances.tsv
	awk -F'\t' 'NR > 1 { total += $$6 } END { printf "power125 cells %.2f mW, with the macros'"'"' %.1f mW %.2f mW\n", total * 1000, $(POWER_MACRO_MW), total * 1000 + $(POWER_MACRO_MW) }' \
	  $(POWER125_OUT)/power/instances.tsv | tee $(POWER125_OUT)/power125.txt
# eight 512x32 at 3 mW and a 256x32 at 2 mW for each table, as the limits state them
POWER_MACRO_MW = $(shell echo $$(( 8 * 3 + ($(STOP_COUNT) / 2 + 1) * 2 ))).0
