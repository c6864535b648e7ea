ECO_SIGNOFF ?= build/signoff/$(if $(filter asmara_tdc,$(TOP)),pre_eco,$(TOP)-pre_eco)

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
