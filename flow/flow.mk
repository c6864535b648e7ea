FLOW_DIR ?= $(BUILD)/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
FLOW_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
# the layout is timed and repaired at the 125 MHz grade, which bounds the 100 MHz one on every path
FLOW_TDC_PERIOD ?= 8.0
FLOW_DONT_USE ?= build/celllist/dont_use.txt
FLOW_PICTURE ?= runs/$(TOP)_place.png
PYTHON ?= $(PYTHON_EXE)

sram_masters := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_MACRO_LEFS ?= $(sram_masters:%=$(FLOW_DIR)/macros/%.lef)
FLOW_MACRO_LIBS ?= $(SRAM_LIBS)
PNR ?= $(PNR_TOOL) -exit

flow_env = FLOW_DIR=$(FLOW_DIR) FLOW_PLATFORM=$(FLOW_PLATFORM) \
  FLOW_TECH_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  FLOW_SC_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  FLOW_LIB_SLOW=$(FLOW_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  FLOW_LIB_FAST=$(FLOW_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  FLOW_MACRO_LEFS="$(FLOW_MACRO_LEFS)" FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
  FLOW_TOP=$(TOP) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) TDC_PERIOD=$(FLOW_TDC_PERIOD) FLOW_DONT_USE=$(FLOW_DONT_USE) FLOW_SETTINGS=$(FLOW_SETTINGS)
flow_scripts = flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl) flow/macro_area.tcl flow/growth.tcl $(FLOW_SETTINGS) $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl)

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-case

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
picture: $(FLOW_PICTURE)

$(FLOW_DONT_USE): $(CELL_LIST)

# The SRAM views name no antenna gate area, so the router would leave their inputs
# unprotected. The run-time copies add one.
$(FLOW_DIR)/macros/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' \
	  -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(flow_scripts) $(FLOW_NETLIST) $(FLOW_SDC) \
    $(FLOW_DONT_USE) $(CELL_LIST) $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS)
	@mkdir -p $(@D)
	$(flow_env) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/1_floorplan.log; exit 1; }
	grep '^floorplan ' $(FLOW_DIR)/1_floorplan.log || true

$(FLOW_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_DIR)/1_floorplan.odb
	$(flow_env) $(PNR) flow/pdn.tcl > $(FLOW_DIR)/2_pdn.log 2>&1 || { tail -40 $(FLOW_DIR)/2_pdn.log; exit 1; }
	grep '^pdn ' $(FLOW_DIR)/2_pdn.log || true

$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/spares.tcl $(flow_scripts) $(FLOW_DIR)/2_pdn.odb
	$(flow_env) $(PNR) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 || { tail -40 $(FLOW_DIR)/3_place.log; exit 1; }
	grep '^place ' $(FLOW_DIR)/3_place.log || true

$(FLOW_PICTURE): flow/picture.py $(FLOW_DIR)/3_place.odb
	@mkdir -p $(@D)
	$(flow_env) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PYTHON) flow/picture.py

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(flow_env) CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_RECORD=$(FLOW_DIR)/1_floorplan.rpt CHECK_PENDING=signoff/pending \
	  $(PNR) scripts/check_floorplan.tcl

# the check must reject a floorplan that breaks its targets, by its verdict and not by a crash
check-floorplan-case: $(FLOW_MACRO_LEFS)
	$(flow_env) CHECK_DEF=tests/cases/check_floorplan_bad.def CHECK_RECORD=tests/cases/check_floorplan_bad.rpt \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log 2>&1; test $$? -ne 0
	grep '^check_floorplan FAIL' $(FLOW_DIR)/check_floorplan_case.log
	grep -q '^check_floorplan: [0-9]* passed, [1-9][0-9]* failed' $(FLOW_DIR)/check_floorplan_case.log

# spare clusters: every register within reach of one, and their area, on the placed design
.PHONY: check-spares check-spares-case
check-spares: $(FLOW_DIR)/3_place.odb
	$(flow_env) CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_SYNTH=$(FLOW_NETLIST) $(PNR) scripts/check_spares.tcl

# with the busiest cluster taken away the check must fail on its verdict
check-spares-case: $(FLOW_DIR)/3_place.odb
	$(flow_env) CHECK_DEF=$(FLOW_DIR)/3_place.def CHECK_SYNTH=$(FLOW_NETLIST) CHECK_DROP_CLUSTER=busiest \
	  $(PNR) scripts/check_spares.tcl > $(FLOW_DIR)/check_spares_case.log 2>&1; test $$? -eq 1
	grep '^check_spares FAIL reach' $(FLOW_DIR)/check_spares_case.log
