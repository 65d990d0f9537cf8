FLOW_DIR := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR PLATFORM_DIR

.PHONY: picture all ci ci-function ci-flow ci-flow-bad synth floorplan place cts route eco final gds views views-bad equiv early \
	signoff clean-flow FORCE
all: gds views

-include $(wildcard tools/*.mk)
-include model/model.mk
-include checks/checks.mk

# the test command of continuous integration
ci: ci-function ci-flow ci-flow-bad equiv early check-floorplan-scan checks-bad

# sign-off's function checks on the RTL and the bench
ci-function:
	signoff run signoff/jurmala_shp.toml --only lock,design,bench,coverage,mutants,goals --out build/signoff/ci_function -j 4

early: $(FLOW_DIR)/place.def
	signoff run signoff/jurmala_shp.toml --early $(FLOW_DIR)/place.def

# the project's own check scripts, which checks/checks.mk gathers under its targets checks and checks-bad-routed
SIGNOFF_CHECKS ?= $(if $(wildcard checks/checks.mk),checks checks-bad-routed views-bad)
signoff:
	rm -rf $(FLOW_DIR)
	$(MAKE) gds
	status=0; $(MAKE) views || status=1; signoff run signoff/jurmala_shp.toml || status=1; \
	for check in $(SIGNOFF_CHECKS); do make --no-print-directory $$check || status=1; done; exit $$status

# hand-off views: GDS, abstract, Liberty at SS, TT and FF, netlist, parasitics, SDC of each mode and the
# per-corner hold report, with a summary that lists them
VIEW_REPORT := $(FLOW_DIR)/views/jurmala_shp_views.rpt
views: $(VIEW_REPORT)

$(FLOW_DIR)/views/jurmala_shp.gds: $(FLOW_DIR)/final.gds
	cp $< $@

$(VIEW_REPORT): $(VIEW_LIBS) $(VIEW_ABSTRACT) $(FLOW_DIR)/views/jurmala_shp.gds $(FLOW_DIR)/views.readback $(HOLD_REPORT) \
		flow/views_check.py
	@rm -f $@.failed
	@python3 flow/views_check.py $(FLOW_DIR)/views jurmala_shp || { mv -f $@ $@.failed; false; }

# each view check on its bad input: a constraint on a missing register, and an FF view that is the SS one
views-bad: $(VIEW_ABSTRACT) $(VIEW_LIBS)
	@if VIEW_EXTRA_SDC=tests/cases/views_unknown_register.sdc $(call VIEW_READBACK,views_readback_bad); then \
		echo "views: FAIL, the read-back passed a constraint on a missing register"; exit 1; fi
	@echo "bad input caught, $$(grep -h -m1 -E '$(UNMATCHED)' $(LOGS)/views_readback_bad.log)"
	@rm -rf $(FLOW_DIR)/views.bad && mkdir -p $(FLOW_DIR)/views.bad
	@cp $(FLOW_DIR)/views/jurmala_shp.lef $(FLOW_DIR)/views/jurmala_shp_ss.lib $(FLOW_DIR)/views/jurmala_shp_tt.lib $(FLOW_DIR)/views.bad
	@cp $(FLOW_DIR)/views/jurmala_shp_ss.lib $(FLOW_DIR)/views.bad/jurmala_shp_ff.lib
	@if python3 flow/views_check.py $(FLOW_DIR)/views.bad jurmala_shp > $(FLOW_DIR)/views.bad.log 2>&1; then \
		echo "views: FAIL, the summary passed an FF view that is the SS one"; exit 1; fi
	@echo "bad input caught, $$(grep -h -m1 -o 'views: FAIL, [^;]*' $(FLOW_DIR)/views.bad.log)"

# a layout picture from the DEF that a stage left, without building it: make image-place
image-%:
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/logs/image_$*.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

# the README's picture, drawn from the final DEF and committed
picture: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
