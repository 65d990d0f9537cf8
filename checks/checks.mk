FLOW_DIR ?= build/flow
CHECK_DIR := build/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

CHECK_RTL_FILES = $(addprefix $(SOURCE_DIR)/,$(shell cat $(SOURCE_DIR)/rtl/files.f 2>/dev/null))
CHECK_NETLIST ?= $(FLOW_DIR)/final.v
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
CHECK_ROUTED ?= $(FLOW_DIR)/final.odb
CHECK_SPEF ?= $(FLOW_DIR)/final.spef
CHECK_PLACED ?= $(FLOW_DIR)/place.odb
CHECK_SRAM_MODELS = $(wildcard $(SOURCE_DIR)/rtl/sram/*.sv)

# run_check NAME, COMMAND keeps the log in build/checks and shows the verdict. A run without a verdict fails.
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(SS|TT|FF) |^(func|shift) +(SS|TT|FF) ' $(CHECK_DIR)/$(1).log; \
	grep -h -m1 -o '$(1): \(PASS\|OPEN\|FAIL\).*' $(CHECK_DIR)/$(1).log || echo "$(1): FAIL, no verdict in $(CHECK_DIR)/$(1).log"; \
	test $$status -eq 0 && grep -q '$(1): \(PASS\|OPEN\)' $(CHECK_DIR)/$(1).log
endef

# expect_failure NAME, COMMAND[, REASON, TAG] passes only when the check gives its own FAIL verdict, naming
# REASON if one is given; TAG tells the logs of several bad inputs apart
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).bad$(4).log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q '$(1): FAIL.*$(3)' $(CHECK_DIR)/$(1).bad$(4).log; then \
	  echo "bad input caught, $$(grep -h -m1 -o '$(1): FAIL.*' $(CHECK_DIR)/$(1).bad$(4).log)"; \
	else \
	  echo "$(1): FAIL, its bad input was not caught, see $(CHECK_DIR)/$(1).bad$(4).log"; exit 1; \
	fi
endef

.PHONY: checks checks-bad checks-bad-routed check-scan-shift check-reset-x check-clock-tree check-utilization \
	check-hold check-floorplan-scan check-floorplan-scan-routed

checks: check-scan-shift check-reset-x check-clock-tree check-utilization check-hold check-floorplan-scan \
	check-floorplan-scan-routed

# cell models for gate-level simulation
# The kit has RVT models only, so the other flavours are renamed copies. Flops and latches get 20 ps to their
# outputs, which keeps the zero-delay clock tree from racing the data.
CHECK_CELL_MODELS := $(CHECK_DIR)/cells/cells_R.v $(CHECK_DIR)/cells/cells_L.v $(CHECK_DIR)/cells/cells_SL.v \
	$(CHECK_DIR)/cells/physical.v

$(CHECK_DIR)/cells/cells_R.v:
	@mkdir -p $(@D)
	sed 's/^\tbuf (Q/\tbuf #0.02 (Q/' $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(@D)/seq.v
	cat $(addprefix $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
		OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(@D)/seq.v > $@

$(CHECK_DIR)/cells/cells_%.v: $(CHECK_DIR)/cells/cells_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(CHECK_DIR)/cells/physical.v:
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  grep -ho '^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' $(CHECK_KIT)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef; \
	done | sed 's/MACRO \(.*\)/module \1;\nendmodule/' > $@

# shift through every chain of the routed netlist
CHECK_SCAN_SHIFT = $(CHECK_SIMULATE_GATES) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(1) checks/scan_shift_tb.sv \
	--top scan_shift_tb +chains=$(2) --seed 1

check-scan-shift: $(CHECK_CELL_MODELS)
	$(call run_check,scan_shift,$(call CHECK_SCAN_SHIFT,$(CHECK_NETLIST),$(CHECK_CHAINS)))

# control outputs known after every reset of minimum length, from an unknown start
# The RTL instantiates the kit's clock gate, whose model comes from the cell models.
CHECK_RESET_X = $(CHECK_SIMULATE) $(CHECK_DIR)/cells/cells_R.v $(1) $(CHECK_SRAM_MODELS) checks/reset_x_tb.sv \
	--top reset_x_tb --seed 1

check-reset-x: $(SOURCE_STAMP) $(CHECK_DIR)/cells/cells_R.v
	$(call run_check,reset_x,$(call CHECK_RESET_X,$(CHECK_RTL_FILES)))

# layout checks
check-clock-tree:
	$(call run_check,clock_tree,CHECK_DESIGN=$(CHECK_ROUTED) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_LAYOUT) checks/clock_tree.tcl)

check-utilization:
	$(call run_check,utilization,CHECK_DESIGN=$(CHECK_ROUTED) $(CHECK_LAYOUT) checks/utilization.tcl)

# the per-corner hold report, one of the hand-off views
# A failed report is kept beside the view's name, so that the next run makes it again.
HOLD_REPORT ?= $(FLOW_DIR)/views/jurmala_shp_hold.rpt
HOLD_REPORT_INPUTS = checks/hold_report.tcl checks/design.tcl constraints/func.sdc constraints/shift.sdc
CHECK_HOLD = CHECK_DESIGN=$(CHECK_ROUTED) CHECK_SPEF=$(CHECK_SPEF) $(1) $(CHECK_LAYOUT) checks/hold_report.tcl

$(HOLD_REPORT): $(CHECK_ROUTED) $(CHECK_SPEF) $(HOLD_REPORT_INPUTS)
	@rm -f $@.failed
	$(call run_check,hold_report,$(call CHECK_HOLD,CHECK_REPORT=$@ CHECK_TABLES=$(FLOW_DIR)/views.work/hold)) \
		|| { mv -f $@ $@.failed 2>/dev/null; false; }

check-hold: $(HOLD_REPORT)
	@tail -1 $(HOLD_REPORT)

check-floorplan-scan:
	$(call run_check,floorplan_scan,CHECK_DESIGN=$(CHECK_PLACED) $(CHECK_LAYOUT) checks/floorplan_scan.tcl)

check-floorplan-scan-routed:
	$(call run_check,floorplan_scan_routed,CHECK_STAGE=routed CHECK_DESIGN=$(CHECK_ROUTED) $(CHECK_LAYOUT) \
		checks/floorplan_scan.tcl)

# each check on its bad input
# The layout cases edit the placed design, so CI can run them before routing.
checks-bad: $(CHECK_CELL_MODELS)
	$(call expect_failure,scan_shift,$(call CHECK_SCAN_SHIFT,tests/cases/scan_shift_broken.v,tests/cases/scan_shift_broken.tsv))
	$(call expect_failure,reset_x,$(call CHECK_RESET_X,tests/cases/reset_x_unreset_output.sv))
	$(call expect_failure,clock_tree,CHECK_EDIT=tests/cases/clock_tree_late_bank.tcl CHECK_DESIGN=$(CHECK_PLACED) \
		$(CHECK_LAYOUT) checks/clock_tree.tcl)
	$(call expect_failure,utilization,CHECK_EDIT=tests/cases/utilization_all_slvt.tcl CHECK_DESIGN=$(CHECK_PLACED) \
		$(CHECK_LAYOUT) checks/utilization.tcl)
	$(call expect_failure,floorplan_scan,CHECK_SETTINGS=tests/cases/floorplan_scan_settings.tcl \
		CHECK_EDIT=tests/cases/floorplan_scan_broken.tcl CHECK_DESIGN=$(CHECK_PLACED) $(CHECK_LAYOUT) checks/floorplan_scan.tcl)
	$(call expect_failure,floorplan_scan,CHECK_EDIT=tests/cases/floorplan_scan_unbalanced.tcl CHECK_CHAINS=$(CHECK_CHAINS) \
		CHECK_DESIGN=$(CHECK_PLACED) $(CHECK_LAYOUT) checks/floorplan_scan.tcl,chains differ,_unbalanced)

# the checks of the routed layout on their bad inputs
# Hold is judged only behind a built clock tree, so these cases edit the routed design.
checks-bad-routed:
	$(call expect_failure,hold_report,$(call CHECK_HOLD,CHECK_EDIT=tests/cases/hold_report_padded_scan.tcl \
		CHECK_REPORT=$(CHECK_DIR)/hold_report.bad_share.txt),of standard-cell area,_share)
	$(call expect_failure,hold_report,$(call CHECK_HOLD,CHECK_EDIT=tests/cases/hold_report_no_sram_buffers.tcl \
		CHECK_REPORT=$(CHECK_DIR)/hold_report.bad_slack.txt),hold -[0-9.]* ps in,_slack)
