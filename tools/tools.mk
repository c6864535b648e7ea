# synthesis, layout, simulation and equivalence
SYNTH = gatesyn
PNR = laypnr -exit
SIM = poppy
EQUIV = eqcheck

SYNTH_ENV = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	CELL_LIST_TCL=$(CELL_LIST) SYNTH_SDC=$(FUNC_SDC) TDC_PERIOD=$(FLOW_TDC_PERIOD) THREADS=$(THREADS)
SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) $(CELL_LIST) $(SRAM_LIBS) $(RTL_FILES)

SYNTH_STAGES = $(SYNTH_DIR)/stages

$(SYNTH_NETLIST) $(SYNTH_STAGES)/ladder.txt &: $(SYNTH_INPUTS)
	@test -n "$(RTL_FILES)" || { echo "synth: no rtl files, $(DESIGN_JSON) is missing or lists none" >&2; exit 2; }
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_UNITS=0 SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH_STAGES) \
		$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -v 'SV-265' $(SYNTH_DIR)/synth.log | tail -20; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/units/units.rpt: $(SYNTH_INPUTS) scripts/unit_report.tcl scripts/netlist.tcl
	@test -n "$(RTL_FILES)" || { echo "synth-units: no rtl files, $(DESIGN_JSON) is missing or lists none" >&2; exit 2; }
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_UNITS=1 SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_NETLIST=$(SYNTH_DIR)/units/$(TOP).v \
		$(SYNTH) --run-record $(SYNTH_DIR)/units/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
		|| { grep -v 'SV-265' $(SYNTH_DIR)/units/synth.log | tail -20; exit 1; }
	tclsh scripts/unit_report.tcl $(SYNTH_DIR)/units/$(TOP).v $(TOP) $@ $(SLOW_LIB) $(SRAM_LIBS)
