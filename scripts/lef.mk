LEF_CHECK_DIR ?= $(BUILD)/lefview
LEF_CHECK_TECH ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
LEF_CHECK_FILE ?= $(VIEW_DIR)/$(TOP).lef

.PHONY: check-abstract-lef check-abstract-lef-case

# the hand-off view's obstructions, read back in a fresh session
lef_check = mkdir -p $(LEF_CHECK_DIR); \
  LEF_CHECK_TECH=$(LEF_CHECK_TECH) LEF_CHECK_FILE=$(1) LEF_CHECK_TOP=$(TOP) \
  openroad -no_splash -no_init -threads 1 -exit scripts/check_abstract_lef.tcl > $(2) 2>&1; \
  status=$$?; grep '^check_abstract_lef' $(2) || { echo "check_abstract_lef FAIL: no verdict, see $(2)"; status=1; }; \
  test $$status -eq 0

check-abstract-lef: $(LEF_CHECK_FILE)
	@$(call lef_check,$<,$(LEF_CHECK_DIR)/check_abstract_lef.log)

# the check must refuse a view with met5 obstructed over the whole block
check-abstract-lef-case:
	@mkdir -p $(LEF_CHECK_DIR)
	@($(call lef_check,tests/cases/abstract_lef_met5_whole.lef,$(LEF_CHECK_DIR)/check_abstract_lef_case.log)) \
	  > $(LEF_CHECK_DIR)/check_abstract_lef_case.out 2>&1; test $$? -ne 0
	@cat $(LEF_CHECK_DIR)/check_abstract_lef_case.out
	grep -q '^check_abstract_lef FAIL met5_on_straps: ' $(LEF_CHECK_DIR)/check_abstract_lef_case.log
	grep -q '^check_abstract_lef FAIL met5_gaps_open: ' $(LEF_CHECK_DIR)/check_abstract_lef_case.log
	grep -q '^check_abstract_lef: [0-9]* passed, 2 failed' $(LEF_CHECK_DIR)/check_abstract_lef_case.log
