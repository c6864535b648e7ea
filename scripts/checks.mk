CHECKS_DIR ?= build/checks
CHECK_FLOW ?= build/flow
CHECK_SIM ?= tools/check_sim.sh
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
CHECK_MODELS ?= $(wildcard tb/models/*.v)

# netlist of the last stage that the flow has written
check_stage = $(if $(wildcard $(CHECK_FLOW)/6_final.*),6_final,3_place)
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_FLOW)/$(check_stage).v) $(CHECKS_DIR)/netlist/$(check_stage).v)
CHECK_CHAINS ?= $(CHECK_FLOW)/scan_chains.txt

.PHONY: checks checks-cases scan-sim scan-sim-case xprop xprop-case

checks: scan-sim xprop
checks-cases: scan-sim-case xprop-case

# The flow writes DEF, so a netlist for the simulations is written from it where the flow
# has not written one.
$(CHECKS_DIR)/netlist/%.v: $(CHECK_FLOW)/%.def $(CHECK_LEFS)
	@mkdir -p $(@D)
	printf '%s\n' $(foreach lef,$(CHECK_LEFS),"read_lef $(lef)") "read_def $<" "write_verilog $@.tmp" \
	  | openroad -no_splash -no_init -threads 1 -exit > $(@D)/$*.log 2>&1
	test -s $@.tmp && ! grep -q '^\[ERROR' $(@D)/$*.log || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

# scan shift
scan_sim = python3 scripts/scan_shift_sim.py --simulator $(CHECK_SIM) --netlist $(CHECK_NETLIST) \
  --chains $(CHECK_CHAINS) --models $(CHECK_MODELS)

scan-sim: $(CHECK_NETLIST)
	$(scan_sim) --out $(CHECKS_DIR)/scan

scan-sim-case: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(scan_sim) --out $(CHECKS_DIR)/scan_case --case tests/cases/scan_chain_rewired.txt \
	  > $(CHECKS_DIR)/scan_case.log 2>&1; test $$? -ne 0
	grep '^scan-sim FAIL: chain 5 ' $(CHECKS_DIR)/scan_case.log

# four-state simulation
xprop: $(CHECK_NETLIST)
	SIMULATOR=$(CHECK_SIM) sh scripts/xprop_sim.sh $(CHECKS_DIR)/xprop $(CHECK_NETLIST) "$(RTL_FILES)" "$(CHECK_MODELS)"

xprop-case:
	@mkdir -p $(CHECKS_DIR)
	SIMULATOR=$(CHECK_SIM) CASE=tests/cases/xprop_pslverr_no_reset.sed CASE_RTL=rtl/apb_bridge_pclk.sv \
	  sh scripts/xprop_sim.sh $(CHECKS_DIR)/xprop_case - "$(RTL_FILES)" "$(CHECK_MODELS)" \
	  > $(CHECKS_DIR)/xprop_case.log 2>&1; test $$? -ne 0
	grep '^xprop FAIL: rtl unknown pslverr' $(CHECKS_DIR)/xprop_case.log
