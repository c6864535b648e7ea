ECO_SIGNOFF ?= build/signoff/pre_eco

.PHONY: eco eco-gds

eco: $(FLOW_DIR)/7_eco.odb
eco-gds: $(FLOW_DIR)/7_eco.gds

# slew repair on the final layout, with sign-off's parasitics where sign-off read this layout
eco_outputs = $(addprefix $(FLOW_DIR)/7_eco.,def v slow.spef typical.spef fast.spef)

# sign-off's own extraction of the routed layout, which the ECO repairs against
$(ECO_SIGNOFF)/report.json: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def
	$(SIGNOFF) run signoff/$(TOP).toml -D stage=6_final -D flow=$(FLOW_DIR) --only parasitics -j 8 --out $(ECO_SIGNOFF)

$(FLOW_DIR)/7_eco.odb: flow/eco.tcl flow/settings_eco.tcl $(backend_scripts) $(FLOW_DIR)/6_final.odb \
    $(ECO_SIGNOFF)/report.json
	$(call run_stage,flow/eco.tcl,FLOW_ECO_SIGNOFF=$(ECO_SIGNOFF),$(FLOW_DIR)/7_eco.log)
	grep '^eco ' $(FLOW_DIR)/7_eco.log

$(eco_outputs): $(FLOW_DIR)/7_eco.odb ;

$(FLOW_DIR)/7_eco.gds: flow/gds.py $(FLOW_DIR)/7_eco.def
	FLOW_DEF=$(FLOW_DIR)/7_eco.def FLOW_GDS=$@ FLOW_LAYER_TECH=$(FLOW_PLATFORM)/sky130hd.lyt \
	  FLOW_TECH_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef FLOW_SC_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  FLOW_MACRO_LEFS="$(FLOW_MACRO_LEFS)" FLOW_GDS_FILES="$(FLOW_CELL_GDS) $(FLOW_MACRO_GDS)" \
	  $(PYTHON) flow/gds.py > $(FLOW_DIR)/7_eco.gds.log 2>&1 || { tail -20 $(FLOW_DIR)/7_eco.gds.log; exit 1; }

# release 1.2: the change in metal on the spares of the frozen base
CHANGE_STAGE = 8_change
CHANGE_CONFIG = signoff/$(TOP)_eco.toml
change_outputs = $(addprefix $(FLOW_DIR)/8_change.,def v slow.spef typical.spef fast.spef) $(FLOW_DIR)/8_change_scan_chains.txt
CHANGE_NETS = $(FLOW_DIR)/8_change_nets.tcl

.PHONY: change change-gds change-picture
change: $(FLOW_DIR)/8_change.odb
change-gds: $(FLOW_DIR)/8_change.gds

$(CHANGE_NETS): scripts/eco_nets.py eco/nets.txt $(FLOW_DIR)/7_eco.odb
	python3 scripts/eco_nets.py $(FLOW_DIR)/7_eco.v $(SLOW_LIB) eco/nets.txt $@.tmp > $(FLOW_DIR)/8_change_nets.log 2>&1 \
	  || { cat $(FLOW_DIR)/8_change_nets.log; exit 1; }
	cat $(FLOW_DIR)/8_change_nets.log
	mv $@.tmp $@

FLOW_CHANGE_HOOK ?= $(wildcard tools/change_route.tcl)

$(FLOW_DIR)/8_change.odb: flow/change.tcl flow/settings_eco.tcl $(backend_scripts) $(FLOW_DIR)/7_eco.odb $(CHANGE_NETS) \
    $(FLOW_CHANGE_HOOK)
	$(call run_stage,flow/change.tcl,FLOW_CHANGE_NETS=$(CHANGE_NETS) $(if $(FLOW_CHANGE_HOOK),FLOW_CHANGE_HOOK=$(FLOW_CHANGE_HOOK)),$(FLOW_DIR)/8_change.log)
	grep '^change ' $(FLOW_DIR)/8_change.log

$(change_outputs): $(FLOW_DIR)/8_change.odb ;

$(FLOW_DIR)/8_change.gds: flow/gds.py $(FLOW_DIR)/8_change.def
	FLOW_DEF=$(FLOW_DIR)/8_change.def FLOW_GDS=$@ FLOW_LAYER_TECH=$(FLOW_PLATFORM)/sky130hd.lyt \
	  FLOW_TECH_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef FLOW_SC_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  FLOW_MACRO_LEFS="$(FLOW_MACRO_LEFS)" FLOW_GDS_FILES="$(FLOW_CELL_GDS) $(FLOW_MACRO_GDS)" \
	  $(PYTHON) flow/gds.py > $(FLOW_DIR)/8_change.gds.log 2>&1 || { tail -20 $(FLOW_DIR)/8_change.gds.log; exit 1; }

# picture of the change: its spare cells in red, other spares in orange, its wires by layer
CHANGE_PICTURE ?= runs/asmara_tdc_change.png
change-picture: $(CHANGE_PICTURE)
$(CHANGE_PICTURE): flow/change_picture.py $(FLOW_DIR)/8_change.odb
	$(flow_env) FLOW_PICTURE=$@ FLOW_PICTURE_DEF=$(FLOW_DIR)/8_change.def FLOW_CHANGE_CELLS=$(FLOW_DIR)/8_change_cells.rpt \
	  QT_QPA_PLATFORM=offscreen $(PYTHON) flow/change_picture.py

# timing of the rewired and added registers' inputs, with sign-off's extraction of the change
CHANGE_ENDPOINTS ?= u_bridge_tdc.held_rdata[0]$$_DFFE_PP_/D u_bridge_tdc.held_rdata[1]$$_DFFE_PP_/D \
  u_bridge_tdc.held_rdata[5]$$_DFFE_PP_/D u_regfile.irq_pending$$_DFF_PP0_/D spare_33_sdfrtp_1_0/D spare_33_sdfrtp_1_1/D
CHANGE_SIGNOFF ?= build/signoff/$(TOP)-eco
.PHONY: change-timing
change-timing: $(FLOW_DIR)/8_change.odb
	$(flow_env) CHANGE_DB=$(FLOW_DIR)/8_change.odb CHANGE_ENDPOINTS='$(CHANGE_ENDPOINTS)' \
	  CHANGE_SPEFS="$(CHANGE_SIGNOFF)/parasitics/ss_100C_1v60.spef $(CHANGE_SIGNOFF)/parasitics/ff_n40C_1v95.spef" \
	  $(PNR) scripts/change_timing.tcl > $(FLOW_DIR)/change_timing.log 2>&1; status=$$?; \
	  grep '^change-timing' $(FLOW_DIR)/change_timing.log; exit $$status
