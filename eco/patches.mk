# release 1.2: the change applied to a copy of the frozen sources
ECO_SRC = build/eco/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
eco_base_files = $(RTL_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

# the copy keeps the tree's layout, and its design.json names the copied files
$(ECO_DESIGN): $(DESIGN_JSON) $(ECO_PATCHES) $(eco_base_files) $(wildcard tb/models/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' | grep .
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DESIGN_JSON) $(ECO_SRC) $@.tmp
	mv $@.tmp $@

# the patched RTL through synthesis with the base's settings
ECO_SYNTH_DIR = build/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth eco-diff
eco-synth: $(ECO_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) tools/synth.tcl $(FUNC_SDC) $(CELL_LIST) $(SRAM_LIBS)
	$(MAKE) DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) synth
endif

# the logic in which the patched synthesis differs from the base's
ECO_DIFF = build/eco/diff.rpt
eco-diff: $(ECO_DIFF)
$(ECO_DIFF): scripts/eco_diff.py scripts/eco_nets.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	python3 scripts/eco_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(SLOW_LIB) $@
