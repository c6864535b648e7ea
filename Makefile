# Each level builds in a folder of its own, the block in the folders of its earlier releases.
# Targets that sign off or hand off serve every level unless LEVEL is given.
LEVELS = asmara_tdc asmara_tdc4
LEVEL ?= asmara_tdc
TOP = $(LEVEL)
BUILD = $(if $(filter asmara_tdc,$(LEVEL)),build,build/$(LEVEL))
# stop channels: the block's parameter default, or the width of a derivative's stop strobes
STOP_COUNT = $(shell echo $$(( $$(sed -n -e 's/^ *parameter int N_STOP = \([0-9]*\).*/\1/p' \
  -e 's/^ *input  *logic  *\[\([0-9]*\):0\]  *ip_stop_hit,.*/\1 + 1/p' rtl/$(TOP).sv | head -1) )))
PDK_ROOT ?= /opt/pdk
THREADS ?= 4

SC_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB ?= $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB ?= $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF ?= $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SC_LEF ?= $(SC_DIR)/lef/sky130_fd_sc_hd.lef

SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(SRAM_MACROS:%=build/synth/macros/%.lib)
SRAM_LEFS = $(SRAM_MACROS:%=$(SRAM_DIR)/lef/%.lef)

DESIGN_JSON ?= $(if $(filter asmara_tdc,$(LEVEL)),design.json,designs/$(LEVEL).json)
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
RTL_PARAMETERS ?=

CELL_LIST = build/celllist/dont_use.tcl
BANNED_LIST = build/celllist/banned.txt
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FUNC_SDC = constraints/func.sdc

-include flow/flow.mk
-include flow/backend.mk
-include flow/eco.mk
-include ci.mk
-include signoff.mk
include tools/tools.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/proofs.mk
-include scripts/handoff.mk
-include scripts/lef.mk
-include scripts/traffic.mk

.PHONY: celllist banned-report sram-libs synth synth-units signoff ci views handoff-sta signoff-power125

# every level, or the one given by LEVEL on the command line
target_levels = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
signoff views handoff-sta signoff-power125:
	@status=0; for level in $(target_levels); do \
	  echo "== $@ $$level"; $(MAKE) --no-print-directory LEVEL=$$level level-$@ || status=1; \
	done; exit $$status

# The levels and the proofs run side by side, each with a log of its own. The cell list and SRAM
# views that both levels read are made first, so that no two makes write them.
ci: celllist sram-libs
	@mkdir -p build/ci; rm -f build/ci/*.log; pids=; \
	for job in $(target_levels) formal; do \
	  if [ $$job = formal ]; then goal=ci-formal; else goal="LEVEL=$$job level-ci"; fi; \
	  $(MAKE) --no-print-directory $$goal > build/ci/$$job.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for job in $(target_levels) formal; do echo "== $@ $$job"; cat build/ci/$$job.log; done; \
	test $$status -eq 0
	@echo "ci: bench, gating and mutant proofs, flow and early sign-off passed for $(target_levels)"

# cell list
celllist: $(CELL_LIST)

# the script writes dont_use.txt and dont_use.mk beside these
$(CELL_LIST) $(BANNED_LIST) &: scripts/cell_list.tcl $(SLOW_LIB) $(FAST_LIB)
	tclsh scripts/cell_list.tcl build/celllist $(SLOW_LIB) $(FAST_LIB)

NETLIST ?=
banned-report: $(BANNED_LIST)
	@test -n "$(NETLIST)" || { echo "banned-report: give NETLIST=file" >&2; exit 2; }
	tclsh scripts/banned_cells.tcl $(NETLIST) $(BANNED_LIST) build/celllist/$(basename $(notdir $(NETLIST))).banned.rpt

# sram views
# the address and mask pins' 0.04 ns slew limit is met by no cell, so the flow reads a copy without it
# and the sdc holds those pins to its own limit; only the library default may remain
sram-libs: $(SRAM_LIBS)

build/synth/macros/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@.tmp
	test "$$(grep -c max_transition $@.tmp)" = 1
	mv $@.tmp $@

# synthesis
synth: $(SYNTH_NETLIST) $(BANNED_LIST)
	tclsh scripts/banned_cells.tcl $(SYNTH_NETLIST) $(BANNED_LIST) $(SYNTH_DIR)/banned.rpt

synth-units: $(SYNTH_DIR)/units/units.rpt
