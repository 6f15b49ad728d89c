# Aloe-LIC flow targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK := $(abspath $(FLOW_DIR)/../build/flow)

# The platform sets its own list, so the flow's list is given on the command line. DFFHQx4 has no scan twin,
# and the scan flops stay free so that repair can size them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_VARIANT ?= base
FLOW_BASE = $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT)

# Each stage runs again only when the content of its inputs changes, since a fresh checkout gives every file a new date.
STAGE = python3 $(FLOW_DIR)/stage.py --work $(FLOW_WORK) --variant $(FLOW_VARIANT)

# CI places in a variant of its own, without timing-driven global placement and stage metrics, to keep within its time.
FLOW_CI = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1
FLOW_CI_RESULTS := $(FLOW_WORK)/results/asap7/aloe_lic/ci

.PHONY: synth floorplan place cts route final eco flow-check flow-ci

synth:
	$(STAGE) synth -- $(ORFS)

floorplan: synth
	$(STAGE) floorplan -- $(ORFS)

place: floorplan
	$(STAGE) place -- $(ORFS)

cts: place
	$(STAGE) cts -- $(ORFS)

route: cts
	$(STAGE) route -- $(ORFS)

final: route
	$(STAGE) final -- $(ORFS)

# Repair the last timing misses on the routed database, in a variant of its own, and finish it
# The ECO reads the final SPEF of FLOW_VARIANT and writes ECO_VARIANT, whose final stage gives the new GDS.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_SPEF ?= $(FLOW_WORK)/results/asap7/aloe_lic/$(FLOW_VARIANT)/6_final.spef
ECO_RESULTS = $(FLOW_WORK)/results/asap7/aloe_lic/$(ECO_VARIANT)

eco:
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) ECO_RESULTS=$(ECO_RESULTS) ECO_SPEF=$(ECO_SPEF) \
		RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	ln -sf ../$(FLOW_VARIANT)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Check the placed design against its constraints, floorplan and scan targets
flow-check:
	$(FLOW_BASE) RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed run
	$(FLOW_BASE) RUN_SCRIPT=$(FLOW_DIR)/../scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan run

# Run through global placement and check its database
flow-ci:
	$(FLOW_CI) synth
	$(FLOW_CI) 3_3_place_gp
	$(FLOW_CI) CHECK_ODB=$(FLOW_CI_RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0 \
		RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_placed run
	$(FLOW_CI) CHECK_ODB=$(FLOW_CI_RESULTS)/3_3_place_gp.odb \
		RUN_SCRIPT=$(FLOW_DIR)/../scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan run
