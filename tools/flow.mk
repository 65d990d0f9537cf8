# Synthesis is gatesyn, place and route laypnr, equivalence eqcheck; see tools/README.rst.
SYNTH := gatesyn
PNR := laypnr -threads 6 -exit
EQUIV := eqcheck
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
export PNR_HOOK := tools/pnr_hook.tcl

B := $(FLOW_DIR)
# the sources that ship: the checkout's rtl/ and tb/
SOURCE_DIR ?= .
export SOURCE_DIR
RTL = $(addprefix $(SOURCE_DIR)/,$(shell grep -v -E '^\s*(\#|//|$$)' $(SOURCE_DIR)/rtl/files.f 2>/dev/null))
COMMON := flow/settings.tcl flow/common.tcl tools/pnr_hook.tcl constraints/func.sdc constraints/shift.sdc
LOGS := $(B)/logs

# A stage runs again only when the content of its inputs changes: each has a stamp holding their hash, which is
# rewritten only when the hash differs.
define stamp
@mkdir -p $(@D)
@cat $(sort $(1)) | sha256sum > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# run one stage script, keeping its log
define run_stage
@mkdir -p $(LOGS)
@echo "stage $(1)"
@$(PNR) -log $(LOGS)/$(1).log $(2) > /dev/null 2>&1 || { tail -40 $(LOGS)/$(1).log; false; }
endef

# synthesis
synth: $(B)/synth/jurmala_shp.v
$(B)/stamps/synth: $(SOURCE_STAMP) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(RTL) $(SOURCE_DIR)/rtl/files.f tools/synth.tcl constraints/func.sdc,$(SYNTH_VT))
$(B)/synth/jurmala_shp.v: $(B)/stamps/synth
	@mkdir -p $(B)/synth $(LOGS)
	rm -rf $(B)/synth/stages
	$(SYNTH) tools/synth.tcl $(B)/synth > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; false; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(LOGS)/synth.log

# layout stages
floorplan: $(B)/floorplan.odb
$(B)/stamps/floorplan: $(B)/synth/jurmala_shp.v flow/floorplan.tcl flow/pdn.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/floorplan.odb: $(B)/stamps/floorplan
	$(call run_stage,floorplan,flow/floorplan.tcl)

SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
$(B)/stamps/scan: $(B)/floorplan.odb flow/scan.tcl $(SCAN_SWAP) $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/scan.odb: $(B)/stamps/scan
ifneq ($(SCAN_SWAP),)
	$(call run_stage,scan,flow/scan.tcl)
else
	cp $(B)/floorplan.odb $@
endif

$(B)/stamps/place_initial: $(B)/scan.odb flow/place_initial.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/place_initial.odb: $(B)/stamps/place_initial
	$(call run_stage,place_initial,flow/place_initial.tcl)

SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)
$(B)/stamps/stitched: $(B)/place_initial.odb flow/stitch.tcl $(SCAN_STITCH) $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/stitched.odb: $(B)/stamps/stitched
ifneq ($(SCAN_STITCH),)
	$(call run_stage,stitched,flow/stitch.tcl)
else
	cp $(B)/place_initial.odb $@
endif

place: $(B)/place.odb
$(B)/stamps/place: $(B)/stitched.odb flow/place.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/place.odb $(B)/place.def &: $(B)/stamps/place
	$(call run_stage,place,flow/place.tcl)

cts: $(B)/cts.odb
$(B)/stamps/cts: $(B)/place.odb flow/cts.tcl flow/hold.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/cts.odb: $(B)/stamps/cts
	$(call run_stage,cts,flow/cts.tcl)

ifeq ($(ECO_START),)
$(B)/stamps/route_global: $(B)/cts.odb flow/route_global.tcl flow/hold.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/route_global.odb: $(B)/stamps/route_global
	$(call run_stage,route_global,flow/route_global.tcl)
else
# functional ECO: the registers whose next state the new netlist changes get the new logic, found by simulating
# both netlists, in the start's routed database, which is then globally routed; detailed routing, the routed
# repair and the final stage follow
ECO_LIBS = $(SS_LIBS) $(MACRO_LIBS)
$(B)/stamps/eco_patch: $(B)/synth/jurmala_shp.v $(dir $(ECO_START))final.v flow/eco_cone.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_CONE_OPTIONS) $(ECO_PREFIX))
$(B)/eco_patch.tcl: $(B)/stamps/eco_patch
	@mkdir -p $(LOGS)
	python3 flow/eco_cone.py $(ECO_CONE_OPTIONS) --prefix $(ECO_PREFIX) $(dir $(ECO_START))final.v \
		$(B)/synth/jurmala_shp.v $(B) $(ECO_LIBS) \
		> $(LOGS)/eco_patch.log 2>&1 \
		|| { tail -20 $(LOGS)/eco_patch.log; false; }
	@head -3 $(B)/eco_patch.rpt

$(B)/stamps/route_global: $(ECO_START) $(B)/eco_patch.tcl flow/eco_cone.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_PREFIX))
$(B)/route_global.odb $(B)/scan_chains.tsv &: $(B)/stamps/route_global
	$(call run_stage,eco_cone,flow/eco_cone.tcl)
endif

route: $(B)/route.odb
$(B)/stamps/route: $(B)/route_global.odb flow/route.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/route.odb: $(B)/stamps/route
	$(call run_stage,route,flow/route.tcl)

eco: $(B)/eco.odb
$(B)/stamps/eco: $(B)/route.odb flow/eco.tcl flow/hold.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/eco.odb: $(B)/stamps/eco
	$(call run_stage,eco,flow/eco.tcl)

final: $(B)/final.odb
$(B)/stamps/final: $(B)/eco.odb flow/final.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/stamps/final
	$(call run_stage,final,flow/final.tcl)

# GDS merge
GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
gds: $(B)/final.gds
$(B)/stamps/gds: $(B)/final.def flow/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(B)/final.gds: $(B)/stamps/gds
	$(KLAYOUT_PYTHON) flow/gds.py $(B)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $@ 'fake(ram|regfile).*' \
		$(GDS_LEFS) $(GDS_CELLS) > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; false; }
	@tail -1 $(LOGS)/gds.log

# hand-off views
# Each Liberty view is written in a session of its own, with one corner loaded.
V := $(B)/views
VIEW_LIBS := $(foreach corner,ss tt ff,$(V)/jurmala_shp_$(corner).lib)
VIEW_ABSTRACT := $(V)/jurmala_shp.lef $(V)/jurmala_shp.v $(V)/jurmala_shp.spef $(V)/jurmala_shp.func.sdc $(V)/jurmala_shp.shift.sdc
$(B)/stamps/views: $(B)/final.odb $(B)/final.spef flow/views.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(V)/jurmala_shp_%.lib: $(B)/stamps/views
	@mkdir -p $(LOGS)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/views_$*.log; false; }

$(B)/stamps/views_abstract: $(B)/final.odb $(B)/final.spef flow/views_abstract.tcl $(COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(VIEW_ABSTRACT) &: $(B)/stamps/views_abstract
	@mkdir -p $(LOGS)
	$(PNR) -log $(LOGS)/views_abstract.log flow/views_abstract.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/views_abstract.log; false; }

# The handed-off SDC of each mode is read back on the handed-off netlist, and a constraint that matches nothing
# fails. VIEW_EXTRA_SDC names a file read after them, for the bad input.
VIEW_READBACK = $(PNR) -log $(LOGS)/$(1).log flow/views_readback.tcl > /dev/null 2>&1 \
	&& ! grep -h -E '$(UNMATCHED)' $(LOGS)/$(1).log && test $$(grep -c '^reading jurmala_shp\.' $(LOGS)/$(1).log) -eq 2
$(B)/views.readback: $(VIEW_ABSTRACT) flow/views_readback.tcl
	@mkdir -p $(LOGS)
	@$(call VIEW_READBACK,views_readback) || { echo "views: FAIL, see $(LOGS)/views_readback.log"; exit 1; }
	@echo "both modes' SDC read back on the handed-off netlist, no constraint matching nothing" | tee $@

# CI flow: synthesis through the first global placement, then hard checks
UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0138|STA-0473|STA-0391

# ci_checks TAG, EDIT runs the checks in both modes on place_initial.odb, the edit (a bad input) applied first;
# an endpoint fails only if no mode times it
define ci_checks
	for mode in func shift; do CHECK_MODE=$$mode CHECK_EDIT=$(2) $(PNR) -log $(LOGS)/$(1)_$$mode.log flow/checks.tcl \
		> /dev/null 2>&1 || { grep -h -E '^check failed|Error' $(LOGS)/$(1)_$$mode.log; exit 1; }; \
		sort $(B)/reports/unconstrained_$$mode.txt > $(LOGS)/$(1)_$$mode.unconstrained; done; \
	if comm -12 $(LOGS)/$(1)_func.unconstrained $(LOGS)/$(1)_shift.unconstrained | grep .; then \
		echo "check failed: unconstrained in every mode"; exit 1; fi; \
	if grep -h -E '$(UNMATCHED)' $(LOGS)/$(1)_*.log; then echo "check failed: constraints name objects that do not exist"; exit 1; fi
endef

ci-flow: $(B)/place_initial.odb
	@mkdir -p $(LOGS)
	@if grep -h -E '$(UNMATCHED)' $(LOGS)/place_initial.log; then echo "check failed: constraints name objects that do not exist"; exit 1; fi
	@$(call ci_checks,checks,)
	@echo "ci-flow: checks passed"

# each bad input in tests/cases must make the CI checks fail
CHECK_CASES := $(wildcard tests/cases/flow_check_*.tcl)
ci-flow-bad: $(B)/place_initial.odb
	@mkdir -p $(LOGS)
	@for edit in $(CHECK_CASES); do name=$$(basename $$edit .tcl); \
		if ( $(call ci_checks,$${name},$${edit}) ) > $(LOGS)/$$name.verdict 2>&1; then echo "$$name: not caught"; exit 1; fi; \
		echo "$$name: caught, $$(grep -m1 'check failed' $(LOGS)/$$name.verdict)"; done

# equivalence of the last netlist of the CI flow with the RTL
EQUIV_DIR = $(realpath $(B))/equiv
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# EQUIV_STAGE=final proves the routed netlist instead
EQUIV_STAGE ?= place_initial
equiv: $(B)/$(EQUIV_STAGE).odb $(B)/synth/jurmala_shp.v
	@rm -rf $(B)/equiv && mkdir -p $(B)/equiv/in $(LOGS)
	@$(SYNTH) ref --top jurmala_shp $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v $(RTL) > $(LOGS)/equiv_ref.log 2>&1 || { tail -20 $(LOGS)/equiv_ref.log; false; }
	@EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(PNR) -log $(LOGS)/equiv_netlist.log flow/equiv_netlist.tcl > /dev/null 2>&1
	@cp -r $(B)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'jurmala_shp'"; \
	   echo "verilog_design2_top: 'jurmala_shp'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'pkt_clk', 'reg_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: 6"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(realpath $(LOGS))/equiv.log 2>&1; status=$$?; tail -5 $(realpath $(LOGS))/equiv.log; exit $$status

comma := ,
