EQUIV_DIR = $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_REF = $(EQUIV_DIR)/ref/ref.v
EQUIV_CASE = tests/cases/equiv_swapped_gate.sed

.PHONY: equiv-synth equiv equiv-case

# reference
# The rtl ties the scan outputs to 0 and layout stitches the chains to them, so they leave the
# reference here and each netlist's copy below.
$(EQUIV_REF): tools/equiv.mk $(RTL_FILES) $(EQUIV_LIBS)
	@test -n "$(RTL_FILES)" || { echo "equiv: no rtl files, $(DESIGN_JSON) is missing or lists none" >&2; exit 2; }
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(RTL_PARAMETERS)) \
		--findings $(@D)/findings.txt -o $@.tmp $(RTL_FILES) > $(@D)/ref.log 2>&1 \
		|| { tail -20 $(@D)/ref.log; exit 1; }
	test -f $(@D)/findings.txt
	! grep '^stop ' $(@D)/findings.txt
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(@D)/findings.txt || true
	mv $@.tmp.boxes $@.boxes
	mv $@.tmp $@

# one check in build/equiv/NAME, run in the real folder with its inputs in in/
# $(1) name, $(2) netlist, .v or a layout database
define equiv_run
@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: $(DESIGN_JSON) lists no clocks" >&2; exit 2; }
@case "$(1)" in ""|ref|case_netlist) echo "equiv: $(1) is no name for a check" >&2; exit 2;; esac
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/in
cp $(EQUIV_REF) $(EQUIV_REF).boxes $(EQUIV_DIR)/$(1)/in/
$(if $(filter %.odb,$(2)),printf 'read_db %s\nwrite_verilog %s\n' $(2) $(EQUIV_DIR)/$(1)/written.v > $(EQUIV_DIR)/$(1)/write_netlist.tcl)
$(if $(filter %.odb,$(2)),$(PNR) -threads $(EQUIV_THREADS) $(EQUIV_DIR)/$(1)/write_netlist.tcl > $(EQUIV_DIR)/$(1)/write_netlist.log 2>&1 \
	|| { tail -20 $(EQUIV_DIR)/$(1)/write_netlist.log; exit 1; })
python3 tools/equiv_netlist.py $(if $(filter %.odb,$(2)),$(EQUIV_DIR)/$(1)/written.v,$(2)) $(EQUIV_DIR)/$(1)/in/net.v $(TOP) $(EQUIV_SCAN_OUTPUTS)
if [ -f $(SYNTH_STAGES)/ladder.txt ]; then cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/$(1)/in/stages; fi
sed -e "s|@TOP@|$(TOP)|" \
	-e "s|@LIBS@|$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(readlink -f $$lib)"; done | sed 's/, $$//')|" \
	-e "s|@CLOCKS@|$$(printf "'%s', " $(EQUIV_CLOCKS) | sed 's/, $$//')|" \
	-e "s|@HINTS@|$$(test -d $(EQUIV_DIR)/$(1)/in/stages && echo "'in/stages'")|" \
	-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv.job > $(EQUIV_DIR)/$(1)/job.yaml
! grep -n '@[A-Z]*@' $(EQUIV_DIR)/$(1)/job.yaml
cd "$$(readlink -f $(EQUIV_DIR)/$(1))" && { timeout -k 60 $$(($(EQUIV_WALL) + 300)) $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
grep -h 'Verdict:' $(EQUIV_DIR)/$(1)/run.log || tail -20 $(EQUIV_DIR)/$(1)/run.log
endef

# Only exit 0 with its verdict passes: no answer (2), a refusal, a crash or the time-out fails.
equiv_passed = test "$$(cat $(EQUIV_DIR)/$(1)/exit_code)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/$(1)/run.log

equiv-synth: $(SYNTH_NETLIST) $(SYNTH_STAGES)/ladder.txt $(EQUIV_REF)
	$(call equiv_run,synth,$(SYNTH_NETLIST))
	$(call equiv_passed,synth)

NETLIST ?=
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))
equiv: $(EQUIV_REF)
	@test -n "$(NETLIST)" || { echo "equiv: give NETLIST=file, a .v or .odb of the flow" >&2; exit 2; }
	@test -f "$(NETLIST)" || { echo "equiv: $(NETLIST) does not exist" >&2; exit 2; }
	$(call equiv_run,$(EQUIV_NAME),$(NETLIST))
	$(call equiv_passed,$(EQUIV_NAME))

# the check must reject a netlist with one gate swapped, by its verdict and not by a crash
equiv-case: $(SYNTH_NETLIST) $(EQUIV_REF)
	mkdir -p $(EQUIV_DIR)/case_netlist
	sed -f $(EQUIV_CASE) $(SYNTH_NETLIST) > $(EQUIV_DIR)/case_netlist/$(TOP).v
	! cmp -s $(SYNTH_NETLIST) $(EQUIV_DIR)/case_netlist/$(TOP).v
	! $(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_DIR)/case_netlist/$(TOP).v EQUIV_NAME=case
	test "$$(cat $(EQUIV_DIR)/case/exit_code)" = 1
	grep 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/case/run.log

# release 1.4's RTL against the block's present netlist, which the present RTL synthesizes to
EQUIV_RELEASE ?= 5fdd4fe
EQUIV_RELEASE_DIR = $(EQUIV_DIR)/release

.PHONY: equiv-release
equiv-release: $(SYNTH_NETLIST)
	@test "$(TOP)" = asmara_tdc || { echo "equiv-release: the block's check, run it without LEVEL" >&2; exit 2; }
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/src
	git archive $(EQUIV_RELEASE) design.json rtl | tar -x -C $(EQUIV_RELEASE_DIR)/src
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(EQUIV_RELEASE_DIR) NETLIST=$(SYNTH_NETLIST) EQUIV_NAME=present \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join("$(EQUIV_RELEASE_DIR)/src/" + f for f in json.load(open("$(EQUIV_RELEASE_DIR)/src/design.json"))["files"]))')"
