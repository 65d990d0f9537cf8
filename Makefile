FLOW_DIR := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR PLATFORM_DIR

.PHONY: picture all ci ci-function ci-flow ci-flow-bad synth floorplan place cts route eco final gds views equiv early signoff clean-flow FORCE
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

# the project's own check scripts, which checks/checks.mk gathers under its target checks
SIGNOFF_CHECKS ?= $(if $(wildcard checks/checks.mk),checks)
signoff:
	rm -rf $(FLOW_DIR)
	$(MAKE) gds views
	status=0; signoff run signoff/jurmala_shp.toml || status=1; \
	for check in $(SIGNOFF_CHECKS); do make --no-print-directory $$check || status=1; done; exit $$status

# a layout picture from the DEF that a stage left, without building it: make image-place
image-%:
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/logs/image_$*.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

# the README's picture, drawn from the final DEF and committed
picture: $(FLOW_DIR)/final.def flow/picture.tcl flow/picture.py
	PICTURE_CELLS=$(FLOW_DIR)/picture_cells.txt openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/picture.py $(FLOW_DIR)/picture_cells.txt doc/layout.png
