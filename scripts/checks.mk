CHECKS_DIR ?= $(BUILD)/checks
CHECK_FLOW ?= $(FLOW_DIR)
CHECK_SIM ?= tools/check_sim.sh
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
CHECK_MODELS ?= $(wildcard tb/models/*.v)

# netlist of the last stage that the flow has written
check_stage = $(if $(wildcard $(CHECK_FLOW)/7_eco.*),7_eco,$(if $(wildcard $(CHECK_FLOW)/6_final.*),6_final,3_place))
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_FLOW)/$(check_stage).v) $(CHECKS_DIR)/netlist/$(check_stage).v)
CHECK_CHAINS ?= $(CHECK_FLOW)/scan_chains.txt

# layout of the last stage, and its parasitics if the flow extracted them
CLOCK_LAYOUT ?= $(lastword $(wildcard $(CHECK_FLOW)/3_place.def $(CHECK_FLOW)/4_cts.def $(CHECK_FLOW)/5_*.def $(CHECK_FLOW)/6_final.def $(CHECK_FLOW)/7_eco.def))
CLOCK_SPEF ?= $(wildcard $(CHECK_FLOW)/$(check_stage).spef)
CLOCK_SPEF_ss_100C_1v60 ?= $(wildcard $(CHECK_FLOW)/$(check_stage).slow.spef)
CLOCK_SPEF_tt_025C_1v80 ?= $(wildcard $(CHECK_FLOW)/$(check_stage).typical.spef)
CLOCK_SPEF_ff_n40C_1v95 ?= $(wildcard $(CHECK_FLOW)/$(check_stage).fast.spef)
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES ?= func shift
CLOCK_CASE ?=

# The router names its hold buffers holdN, and the clock-tree stage renames them hold_N.
HOLD_PATTERN ?= hold*
HOLD_NETLIST ?= $(CHECK_NETLIST)

.PHONY: checks checks-cases scan-sim scan-sim-case xprop xprop-case clock-latency clock-latency-case \
  clock-branches clock-branches-case hold-buffers hold-buffers-case

checks: scan-sim xprop clock-latency clock-branches hold-buffers
checks-cases: scan-sim-case xprop-case clock-latency-case clock-branches-case hold-buffers-case

# The flow writes DEF, so a netlist for the simulations is written from it where the flow
# has not written one.
$(CHECKS_DIR)/netlist/%.v: $(CHECK_FLOW)/%.def $(CHECK_LEFS)
	@mkdir -p $(@D)
	printf '%s\n' $(foreach lef,$(CHECK_LEFS),"read_lef $(lef)") "read_def $<" "write_verilog $@.tmp" \
	  | openroad -no_splash -no_init -threads 1 -exit > $(@D)/$*.log 2>&1
	test -s $@.tmp && ! grep -q '^\[ERROR' $(@D)/$*.log || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.tmp $@

# scan shift
scan_sim = python3 scripts/scan_shift_sim.py --simulator $(CHECK_SIM) --top $(TOP) --netlist $(CHECK_NETLIST) \
  --chains $(CHECK_CHAINS) --models $(CHECK_MODELS)

scan-sim: $(CHECK_NETLIST)
	$(scan_sim) --out $(CHECKS_DIR)/scan

scan-sim-case: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(scan_sim) --out $(CHECKS_DIR)/scan_case --case tests/cases/scan_chain_rewired.txt \
	  > $(CHECKS_DIR)/scan_case.log 2>&1; test $$? -ne 0
	grep '^scan-sim FAIL: chain 5 ' $(CHECKS_DIR)/scan_case.log

# four-state simulation
# The RTL is named apart from RTL_FILES, which synthesis depends on, so that a check of another
# RTL's layout never rebuilds the base.
XPROP_RTL ?= $(RTL_FILES)
xprop: $(CHECK_NETLIST)
	SIMULATOR=$(CHECK_SIM) CHECK_TOP=$(TOP) sh scripts/xprop_sim.sh $(CHECKS_DIR)/xprop $(CHECK_NETLIST) "$(XPROP_RTL)" "$(CHECK_MODELS)"

xprop-case:
	@mkdir -p $(CHECKS_DIR)
	SIMULATOR=$(CHECK_SIM) CASE=tests/cases/xprop_pslverr_no_reset.sed CASE_RTL=rtl/apb_bridge_pclk.sv \
	  sh scripts/xprop_sim.sh $(CHECKS_DIR)/xprop_case - "$(RTL_FILES)" "$(CHECK_MODELS)" \
	  > $(CHECKS_DIR)/xprop_case.log 2>&1; test $$? -ne 0
	grep '^xprop FAIL: rtl unknown pslverr' $(CHECKS_DIR)/xprop_case.log

# clock insertion delay and skew, one session for each corner and mode
# The cap is 4.0 ns, and release 1.3 holds the slow corner to 3.8 ns, as release 1.1 had it.
clock_insertion_max = $(if $(filter ss_%,$(1)),3.8,4.0)
# Sign-off holds the clock pins to 150 ps at the typical corner. Release 1.4 keeps them to 140 ps
# there, for clean edges at 125 MHz.
clock_pin_slew_max = $(if $(filter tt_%,$(1)),0.140,)
# The skew limit is 0.6 ns. Release 1.6 holds the slow corner to 0.50 ns.
clock_skew_max = $(if $(filter ss_%,$(1)),0.50,0.6)
clock_session = if env LATENCY_CORNER=$(1) LATENCY_MODE=$(2) LATENCY_CLOCK=tdc_clk \
  LATENCY_INSERTION_MAX=$(call clock_insertion_max,$(1)) LATENCY_PIN_SLEW_MAX=$(call clock_pin_slew_max,$(1)) LATENCY_SKEW_MAX=$(call clock_skew_max,$(1)) LATENCY_ROOT_LOADS_MAX=16 LATENCY_MACROS='sky130_sram_*' \
  LATENCY_LEFS="$(CHECK_LEFS)" LATENCY_LIBS="$(SC_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" \
  LATENCY_DEF=$(CLOCK_LAYOUT) LATENCY_SDC=constraints/$(2).sdc LATENCY_SPEF=$(or $(CLOCK_SPEF_$(1)),$(CLOCK_SPEF)) \
  LATENCY_RC=$(CHECK_PLATFORM)/setRC.tcl LATENCY_CASE=$(CLOCK_CASE) LATENCY_REPORT=$(3)/$(1).$(2).rpt \
  openroad -no_splash -no_init -threads 1 -exit scripts/clock_latency.tcl > $(3)/$(1).$(2).log 2>&1 \
    && grep -q '^clock-latency $(1) $(2) PASS:' $(3)/$(1).$(2).log; then :; else failed=$$((failed + 1)); fi; \
  grep '^clock-latency ' $(3)/$(1).$(2).log || echo "clock-latency $(1) $(2) FAIL: no verdict, see $(3)/$(1).$(2).log";

clock_sessions = failed=0; \
  $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(call clock_session,$(corner),$(mode),$(1)))) \
  if [ $$failed -eq 0 ]; then echo "clock-latency PASS: every corner and mode within 4.0 ns (3.8 ns at ss) and 0.6 ns skew (0.50 ns at ss), clock pins within 140 ps at tt"; \
  else echo "clock-latency FAIL: $$failed of $(words $(foreach c,$(CLOCK_CORNERS),$(CLOCK_MODES))) corner and mode sessions failed"; exit 1; fi

clock-latency: $(SRAM_LIBS)
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_sessions,$(CHECKS_DIR)/clock)

clock-latency-case: $(SRAM_LIBS)
	@mkdir -p $(CHECKS_DIR)/clock_case
	@$(MAKE) --no-print-directory clock-latency CHECKS_DIR=$(CHECKS_DIR)/clock_case CLOCK_CORNERS=tt_025C_1v80 CLOCK_MODES=func \
	  CLOCK_CASE=tests/cases/clock_latency_sram_off_tree.tcl > $(CHECKS_DIR)/clock_case.log 2>&1; test $$? -ne 0
	grep '^clock-latency tt_025C_1v80 func FAIL: .*skew over.*clock pins over 140 ps of slew' $(CHECKS_DIR)/clock_case.log
	grep '^insertion_min_ns .*/clk1$$' $(CHECKS_DIR)/clock_case/clock/tt_025C_1v80.func.rpt

# each branch of the tree on the routed layout against the tree step's estimate on global routes
BRANCH_TOLERANCE ?= 0.05
# the widest miss that the pending list's row allows
BRANCH_OPEN_MAX ?= 0.08
BRANCH_ESTIMATE ?= $(CHECK_FLOW)/4_cts.branches
branch_check = mkdir -p $(2); BRANCH_ESTIMATE=$(1) BRANCH_REPORT=$(2)/clock_branches.rpt BRANCH_TOLERANCE=$(BRANCH_TOLERANCE) BRANCH_OPEN_MAX=$(BRANCH_OPEN_MAX) BRANCH_PENDING=$(3) \
  BRANCH_LEFS="$(CHECK_LEFS)" BRANCH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" BRANCH_DEF=$(CLOCK_LAYOUT) BRANCH_SDC=$(FUNC_SDC) \
  BRANCH_SPEF=$(CLOCK_SPEF_ss_100C_1v60) BRANCH_MACROS='sky130_sram_*' BRANCH_MACRO_CLOCKS='clk0 clk1' BRANCH_TREE_CELLS='__clk(buf|inv)_' \
  openroad -no_splash -no_init -threads 1 -exit scripts/clock_branches.tcl > $(2)/clock_branches.log 2>&1; \
  status=$$?; grep '^clock-branches ' $(2)/clock_branches.log || { echo "clock-branches FAIL: no verdict, see $(2)/clock_branches.log"; status=1; }; \
  test $$status -eq 0

clock-branches: $(SRAM_LIBS)
	@$(call branch_check,$(BRANCH_ESTIMATE),$(CHECKS_DIR)/clock,signoff/pending)

# With the estimates moved 0.1 ns early the check must fail on every branch, also where the
# pending list names the check, since every miss is then over the listed bound.
clock-branches-case: $(SRAM_LIBS)
	@mkdir -p $(CHECKS_DIR)/clock_branches_case
	awk '{ $$5 = sprintf("%.4f", $$5 - 0.1) } { print }' $(BRANCH_ESTIMATE) > $(CHECKS_DIR)/clock_branches_case/4_cts.branches
	! cmp -s $(BRANCH_ESTIMATE) $(CHECKS_DIR)/clock_branches_case/4_cts.branches
	@($(call branch_check,$(CHECKS_DIR)/clock_branches_case/4_cts.branches,$(CHECKS_DIR)/clock_branches_case,signoff/pending)) \
	  > $(CHECKS_DIR)/clock_branches_case.log 2>&1; test $$? -ne 0
	grep '^clock-branches FAIL: \([0-9]*\) of \1 branches end more than .*over the listed bound' $(CHECKS_DIR)/clock_branches_case.log

# hold buffers
# The timer warns once for every tap cell, so its output goes to a log and only the verdict is shown.
hold_check = mkdir -p $(2); HOLD_NETLIST=$(1) HOLD_TOP=$(3) HOLD_REPORT=$(2)/hold_buffers.rpt HOLD_PATTERN='$(HOLD_PATTERN)' \
  HOLD_SHARE_MAX=2.0 HOLD_MACROS='sky130_sram_*' HOLD_PHYSICAL='*__tapvpwrvgnd_* *__fill_* *__decap_*' \
  HOLD_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" sta -no_splash -exit scripts/hold_buffers.tcl > $(2)/hold_buffers.log 2>&1; \
  status=$$?; grep '^hold-buffers ' $(2)/hold_buffers.log || { echo "hold-buffers FAIL: no verdict, see $(2)/hold_buffers.log"; status=1; }; \
  test $$status -eq 0

hold-buffers: $(HOLD_NETLIST) $(SRAM_LIBS)
	@$(call hold_check,$(HOLD_NETLIST),$(CHECKS_DIR)/hold,$(TOP))

hold-buffers-case: $(SRAM_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@($(call hold_check,tests/cases/hold_buffers_over.v,$(CHECKS_DIR)/hold_case,hold_buffers_over)) \
	  > $(CHECKS_DIR)/hold_case.log 2>&1; test $$? -ne 0
	grep '^hold-buffers FAIL: .* has 3 hold buffers' $(CHECKS_DIR)/hold_case.log

# the register file's clock gates against release 1.2's register file, whose registers load
# through enables on the free clock: every output equal in every cycle after the first reset
GATING_DIR ?= $(BUILD)/formal
GATING_CASE = tests/cases/regfile_gate_wrong_enable.sed

.PHONY: gating-proof gating-proof-case

# at the level's stop count
gating-proof:
	@mkdir -p $(GATING_DIR)
	sed 's/^chparam -set N_STOP [0-9]* /chparam -set N_STOP $(STOP_COUNT) /' tests/formal/regfile_gating.sby > $(GATING_DIR)/regfile_gating.sby
	grep -q '^chparam -set N_STOP $(STOP_COUNT) ' $(GATING_DIR)/regfile_gating.sby
	sby -f -d $(GATING_DIR)/regfile_gating $(GATING_DIR)/regfile_gating.sby > $(GATING_DIR)/regfile_gating.log 2>&1; \
	  status=$$?; grep 'DONE' $(GATING_DIR)/regfile_gating.log || echo "gating-proof: no verdict, see $(GATING_DIR)/regfile_gating.log"; \
	  grep -q 'DONE (PASS' $(GATING_DIR)/regfile_gating.log && test $$status -eq 0

# the proof must fail when the offset register's gate opens on a write to SWEEPS
gating-proof-case:
	@mkdir -p $(GATING_DIR)/case
	sed -f $(GATING_CASE) rtl/regfile.sv > $(GATING_DIR)/case/regfile.sv
	! cmp -s rtl/regfile.sv $(GATING_DIR)/case/regfile.sv
	sed 's|^rtl/regfile.sv$$|$(GATING_DIR)/case/regfile.sv|' tests/formal/regfile_gating.sby > $(GATING_DIR)/case/regfile_gating.sby
	grep -q '^$(GATING_DIR)/case/regfile.sv$$' $(GATING_DIR)/case/regfile_gating.sby
	sby -f -d $(GATING_DIR)/regfile_gating_case $(GATING_DIR)/case/regfile_gating.sby > $(GATING_DIR)/regfile_gating_case.log 2>&1; \
	  test $$? -ne 0
	grep -q 'DONE (FAIL' $(GATING_DIR)/regfile_gating_case.log
	grep 'Assert failed\|DONE' $(GATING_DIR)/regfile_gating_case.log | head -3
