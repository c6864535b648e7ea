VIEW_DIR ?= $(BUILD)/views
FLOW_RCX_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
FLOW_LIB_TYPICAL ?= $(FLOW_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FLOW_ESTIMATE_HOOK ?= $(wildcard tools/layout_estimates.tcl)
FLOW_CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
FLOW_MACRO_GDS ?= $(sram_masters:%=$(SRAM_DIR)/gds/%.gds)

backend_env = $(flow_env) FLOW_CELL_LIST=$(CELL_LIST) FLOW_RCX_DIR=$(FLOW_RCX_DIR) \
  FLOW_LIB_TYPICAL=$(FLOW_LIB_TYPICAL) $(if $(FLOW_ESTIMATE_HOOK),FLOW_ESTIMATE_HOOK=$(FLOW_ESTIMATE_HOOK))
backend_scripts = flow/settings.tcl $(wildcard flow/settings_$(TOP).tcl) flow/settings_backend.tcl $(wildcard flow/settings_backend_$(TOP).tcl) flow/growth.tcl $(FLOW_ESTIMATE_HOOK)

# each stage stops on its tool's failure and shows the end of its log
run_stage = $(backend_env) $(2) $(PNR) $(1) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

.PHONY: cts global-route route finish gds level-views

cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_global.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# clock tree and timing repair
$(FLOW_DIR)/4_cts.odb: flow/cts.tcl $(backend_scripts) $(FLOW_DIR)/3_place.odb $(CELL_LIST)
	$(call run_stage,flow/cts.tcl,,$(FLOW_DIR)/4_cts.log)
	grep '^cts ' $(FLOW_DIR)/4_cts.log

# routing
$(FLOW_DIR)/5_1_global.odb: flow/route.tcl $(backend_scripts) $(FLOW_DIR)/4_cts.odb
	$(call run_stage,flow/route.tcl,FLOW_ROUTE_STAGE=global,$(FLOW_DIR)/5_1_global.log)
	grep '^global ' $(FLOW_DIR)/5_1_global.log

$(FLOW_DIR)/5_route.odb: flow/route.tcl $(backend_scripts) $(FLOW_DIR)/5_1_global.odb
	$(call run_stage,flow/route.tcl,FLOW_ROUTE_STAGE=detailed,$(FLOW_DIR)/5_route.log)
	grep '^route ' $(FLOW_DIR)/5_route.log

# fill, final checkpoint, netlist, parasitics
final_outputs = $(addprefix $(FLOW_DIR)/6_final.,def v sdc slow.spef typical.spef fast.spef)

$(FLOW_DIR)/6_final.odb: flow/finish.tcl $(backend_scripts) $(FLOW_DIR)/5_route.odb
	$(call run_stage,flow/finish.tcl,,$(FLOW_DIR)/6_final.log)
	grep '^final ' $(FLOW_DIR)/6_final.log

$(final_outputs): $(FLOW_DIR)/6_final.odb ;

$(FLOW_DIR)/6_final.gds: flow/gds.py $(FLOW_DIR)/6_final.def
	FLOW_DEF=$(FLOW_DIR)/6_final.def FLOW_GDS=$@ FLOW_LAYER_TECH=$(FLOW_PLATFORM)/sky130hd.lyt \
	  FLOW_TECH_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef FLOW_SC_LEF=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  FLOW_MACRO_LEFS="$(FLOW_MACRO_LEFS)" FLOW_GDS_FILES="$(FLOW_CELL_GDS) $(FLOW_MACRO_GDS)" \
	  $(PYTHON) flow/gds.py > $(FLOW_DIR)/6_final.gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.gds.log; exit 1; }

# hand-off views
# The timing views are written from the functional constraints without their drivers, since
# a driver on the clock port would be counted into every arc of the model.
view_corners = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
view_role = $(if $(filter ss_%,$(1)),slow,$(if $(filter ff_%,$(1)),fast,typical))
# views come from the last stage of the layout
HANDOFF_STAGE ?= 7_eco
HANDOFF_GDS ?= $(FLOW_DIR)/7_eco.gds
view_files = $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
  $(view_corners:%=$(VIEW_DIR)/$(TOP)_%.lib) $(view_corners:%=$(VIEW_DIR)/$(TOP)_%.spef)

view_files += $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_func125.sdc $(VIEW_DIR)/$(TOP)_shift.sdc $(VIEW_DIR)/dont_use.txt $(VIEW_DIR)/$(TOP).banned.rpt

level-views: $(view_files)

# sign-off's extraction of the hand-off layout, which the parasitics, the timing views and the
# constraints' reference pins all take, so that they time as sign-off does
VIEW_SIGNOFF ?= build/signoff/$(if $(filter asmara_tdc,$(TOP)),views,$(TOP)-views)
view_spef = $(VIEW_SIGNOFF)/parasitics/$(1).spef

$(VIEW_SIGNOFF)/report.json: $(FLOW_DIR)/$(HANDOFF_STAGE).def
	$(SIGNOFF) run signoff/$(TOP).toml -D stage=$(HANDOFF_STAGE) -D flow=$(FLOW_DIR) --only parasitics -j 8 --out $(VIEW_SIGNOFF)

# constraints by mode, with the port delays' reference pins written out, the cell list and the
# banned-cell report on the hand-off netlist
$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc scripts/handoff_sdc.tcl $(FLOW_DIR)/$(HANDOFF_STAGE).def \
    $(VIEW_SIGNOFF)/report.json $(SRAM_LIBS)
	@$(call handoff_sdc,$*,$@)

$(VIEW_DIR)/$(TOP)_func125.sdc: constraints/func.sdc scripts/handoff_sdc.tcl $(FLOW_DIR)/$(HANDOFF_STAGE).def \
    $(VIEW_SIGNOFF)/report.json $(SRAM_LIBS)
	@$(call handoff_sdc,func125,$@)

$(VIEW_DIR)/dont_use.txt: $(CELL_LIST)
	@mkdir -p $(@D)
	cp build/celllist/dont_use.txt $@

$(VIEW_DIR)/$(TOP).banned.rpt: $(VIEW_DIR)/$(TOP).v $(BANNED_LIST)
	tclsh scripts/banned_cells.tcl $< $(BANNED_LIST) $@

$(FLOW_DIR)/views.sdc: $(FLOW_SDC)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEW_DIR)/$(TOP)_%.lib: flow/finish.tcl $(backend_scripts) $(FLOW_DIR)/$(HANDOFF_STAGE).odb $(FLOW_DIR)/views.sdc \
    $(VIEW_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(call run_stage,flow/finish.tcl,FLOW_VIEW=$(call view_role,$*) FLOW_VIEW_STAGE=$(HANDOFF_STAGE) FLOW_VIEW_FILE=$@ FLOW_VIEW_SDC=$(FLOW_DIR)/views.sdc FLOW_VIEW_SPEF=$(call view_spef,$*),$(FLOW_DIR)/view_$*.log)

# met1 to met4 are obstructed over the whole block, met5 only on the supply straps
VIEW_LEF_LOG ?= $(FLOW_DIR)/view_lef.log

$(VIEW_DIR)/$(TOP).lef: flow/finish.tcl flow/abstract_lef.tcl $(backend_scripts) $(FLOW_DIR)/$(HANDOFF_STAGE).odb
	@mkdir -p $(@D) $(dir $(VIEW_LEF_LOG))
	$(call run_stage,flow/finish.tcl,FLOW_VIEW=lef FLOW_VIEW_STAGE=$(HANDOFF_STAGE) FLOW_VIEW_FILE=$@,$(VIEW_LEF_LOG))
	grep '^abstract_lef ' $(VIEW_LEF_LOG)

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_SIGNOFF)/report.json
	@mkdir -p $(@D)
	cp $(call view_spef,$*) $@

$(VIEW_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(FLOW_DIR)/$(HANDOFF_STAGE).odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/$(HANDOFF_STAGE).v $@

$(VIEW_DIR)/$(TOP).%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# picture of the final layout for the readme
FINAL_PICTURE ?= runs/$(TOP)_final.png
final-picture: $(FINAL_PICTURE)
$(FINAL_PICTURE): flow/picture.py $(FLOW_DIR)/$(HANDOFF_STAGE).odb
	$(flow_env) FLOW_PICTURE=$@ FLOW_PICTURE_DEF=$(FLOW_DIR)/$(HANDOFF_STAGE).def QT_QPA_PLATFORM=offscreen $(PYTHON) flow/picture.py
