HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
HANDOFF_LEFS ?= $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
HANDOFF_LAYOUT ?= $(FLOW_DIR)/$(HANDOFF_STAGE)
HANDOFF_MODES ?= func func125 shift
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LOGS ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_STA_REPORT ?= $(VIEW_DIR)/handoff_sta.rpt

# Sign-off picks a reference pin at each corner; the hand-off keeps one for all three, so that pin
# may sit at most 15 ps from any corner's mean clock arrival. In release 1.3 no pclk register lay
# within 5 ps of every corner's mean, the pin taken was 11.7 ps off at ss, and the hand-off set
# still timed within 2 ps of sign-off.
HANDOFF_GAP_MAX ?= 0.015

handoff_liberty = $(SC_DIR)/lib/sky130_fd_sc_hd__$(1).lib
# sign-off's extraction of the hand-off layout, as the views hand it off
handoff_spef = $(or $(HANDOFF_SPEF_$(1)),$(call view_spef,$(1)))

.PHONY: handoff-sdc level-handoff-sta

# the 125 MHz grade is the functional constraints at 8 ns
handoff_source = $(if $(filter func125,$(1)),constraints/func.sdc,constraints/$(1).sdc)
handoff_period = $(if $(filter func125,$(1)),TDC_PERIOD=8.0)

# standalone constraints of mode $(1), written to $(2)
handoff_sdc = mkdir -p $(HANDOFF_LOGS) $(dir $(2)); \
  $(call handoff_period,$(1)) HANDOFF_MODE=$(1) HANDOFF_SDC=$(call handoff_source,$(1)) HANDOFF_OUT=$(2) HANDOFF_DEF=$(HANDOFF_LAYOUT).def \
  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_MACRO_LIBS="$(SRAM_LIBS)" HANDOFF_GAP_MAX=$(HANDOFF_GAP_MAX) \
  HANDOFF_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call handoff_liberty,$(corner)) $(call handoff_spef,$(corner)))" \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1; \
  status=$$?; grep '^handoff-sdc $(1) ' $(HANDOFF_LOGS)/sdc_$(1).log \
    || { echo "handoff-sdc $(1) FAIL: no verdict, see $(HANDOFF_LOGS)/sdc_$(1).log"; status=1; }; \
  test $$status -eq 0

handoff-sdc: $(HANDOFF_MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc)

# worst setup and hold slack of the hand-off set, one fresh session for each mode and corner
handoff_sta = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_TOP=$(TOP) HANDOFF_NETLIST=$(HANDOFF_LAYOUT).v \
  HANDOFF_LIBS="$(call handoff_liberty,$(2)) $(SRAM_LIBS)" HANDOFF_SPEF=$(call handoff_spef,$(2)) \
  HANDOFF_SDC=$(VIEW_DIR)/$(TOP)_$(1).sdc \
  sta -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sta.tcl > $(HANDOFF_LOGS)/sta_$(1)_$(2).log 2>&1; \
  grep '^handoff-sta $(1) $(2) ' $(HANDOFF_LOGS)/sta_$(1)_$(2).log \
    || echo "handoff-sta $(1) $(2) FAIL: no result, see $(HANDOFF_LOGS)/sta_$(1)_$(2).log";

level-handoff-sta: $(SRAM_LIBS) $(HANDOFF_MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc) $(VIEW_SIGNOFF)/report.json
	@mkdir -p $(HANDOFF_LOGS) $(dir $(HANDOFF_STA_REPORT))
	@( $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sta,$(mode),$(corner)))) ) \
	  > $(HANDOFF_LOGS)/sta_results.txt
	@cat $(HANDOFF_LOGS)/sta_results.txt
	@awk 'BEGIN { print "mode   corner        setup_wns_ns  hold_wns_ns" } \
	  $$4 == "setup_wns_ns" && $$6 == "hold_wns_ns" { printf "%-6s %-13s %12.6f %12.6f\n", $$2, $$3, $$5, $$7; rows++ } \
	  END { exit rows != $(words $(HANDOFF_MODES)) * $(words $(HANDOFF_CORNERS)) }' $(HANDOFF_LOGS)/sta_results.txt > $(HANDOFF_STA_REPORT).tmp \
	  || { rm -f $(HANDOFF_STA_REPORT).tmp; echo "handoff-sta FAIL: not every mode and corner has a result"; exit 1; }
	@mv $(HANDOFF_STA_REPORT).tmp $(HANDOFF_STA_REPORT)
	@cat $(HANDOFF_STA_REPORT)
