TRAFFIC_DIR ?= $(BUILD)/traffic
CUT_DEF ?= $(FLOW_DIR)/3_place.def
CUT_NAME ?= $(basename $(notdir $(CUT_DEF)))
CUT_CASE = tests/cases/cut_counts_rows

cut_counts = $(flow_env) CUT_DEF=$(1) CUT_REPORT=$(TRAFFIC_DIR)/$(2).rpt $(PNR) scripts/cut_counts.tcl > $(TRAFFIC_DIR)/$(2).log 2>&1

.PHONY: cut-counts cut-counts-case

cut-counts: $(FLOW_MACRO_LEFS)
	@mkdir -p $(TRAFFIC_DIR)
	$(call cut_counts,$(CUT_DEF),$(CUT_NAME)) || { tail -5 $(TRAFFIC_DIR)/$(CUT_NAME).log; exit 1; }
	grep '^cut_counts ' $(TRAFFIC_DIR)/$(CUT_NAME).log

# hand-counted figures of a small layout, then the same layout with one cell unplaced
cut-counts-case: $(FLOW_MACRO_LEFS)
	@mkdir -p $(TRAFFIC_DIR)
	$(call cut_counts,$(CUT_CASE).def,case) || { tail -5 $(TRAFFIC_DIR)/case.log; exit 1; }
	grep -E '^(row|column)[0-9]+ ' $(TRAFFIC_DIR)/case.rpt | sort > $(TRAFFIC_DIR)/case.counts
	sort $(CUT_CASE).expected | diff - $(TRAFFIC_DIR)/case.counts \
	  || { echo "cut-counts-case FAIL: $(TRAFFIC_DIR)/case.rpt differs from $(CUT_CASE).expected"; exit 1; }
	sed '/^ *- rebuffer1 /s/+ PLACED ( [0-9]* [0-9]* ) [A-Z]* ;/+ UNPLACED ;/' $(CUT_CASE).def > $(TRAFFIC_DIR)/case_unplaced.def
	grep -q '^ *- rebuffer1 .*+ UNPLACED ;' $(TRAFFIC_DIR)/case_unplaced.def
	$(call cut_counts,$(TRAFFIC_DIR)/case_unplaced.def,case_unplaced); test $$? -ne 0
	grep '^cut_counts FAIL: 1 instances without a place, such as rebuffer1$$' $(TRAFFIC_DIR)/case_unplaced.log
	@echo "cut-counts-case PASS: figures as counted by hand, and an unplaced cell fails"
