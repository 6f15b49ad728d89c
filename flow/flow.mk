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

.PHONY: synth floorplan place cts route final eco eco-extraction eco-stage flow-check flow-ci

synth:
	$(STAGE) synth -- $(ORFS)

floorplan: synth
	$(STAGE) floorplan -- $(ORFS)

place: floorplan
	$(STAGE) place -- $(ORFS)

cts: place
	$(STAGE) cts -- $(ORFS)

# Route on fourteen threads, which took run 008's detailed route to 1 h 26 min at a peak of 30.8 GB.
# Nothing else of this size may run beside it on a 47 GB machine.
route: cts
	$(STAGE) route -- $(ORFS) NUM_CORES=14

final: route
	$(STAGE) final -- $(ORFS)

# Repair the last timing misses on the routed database, in a variant of its own, and finish it
# The ECO times FLOW_VARIANT's final database on the SPEF that sign-off extracts from it, at SS and FF, and
# writes ECO_VARIANT, whose final stage gives the new GDS.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_EXTRACTION = $(abspath $(FLOW_DIR)/../build/signoff/$(FLOW_VARIANT)_extraction)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/aloe_lic/$(ECO_VARIANT)
ECO_MARGINS = ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2

eco-extraction:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) --out $(ECO_EXTRACTION) -j $(JOBS)

eco: eco-extraction
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) ECO_RESULTS=$(ECO_RESULTS) $(ECO_MARGINS) \
		ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/FF.spef \
		RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	set -o pipefail; ECO_THREADS=8 openroad -python -no_init -exit $(FLOW_DIR)/eco_route.py $(ECO_RESULTS)/6_eco_repaired.odb \
		$(ECO_RESULTS)/6_eco_nets.txt $(ECO_RESULTS)/6_eco_routed.odb 2>&1 | tee $(FLOW_WORK)/logs/asap7/aloe_lic/$(FLOW_VARIANT)/6_eco_route.log
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) ECO_RESULTS=$(ECO_RESULTS) RUN_SCRIPT=$(FLOW_DIR)/eco_finish.tcl \
		RUN_LOG_NAME_STEM=6_eco_finish run
	cp $(FLOW_WORK)/results/asap7/aloe_lic/$(FLOW_VARIANT)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cd $(ECO_RESULTS) && for file in ../$(FLOW_VARIANT)/[1-5]_*; do ln -sfn $$file .; done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Run the ECO again only when the routed database, the script or the margins change
ECO_KEY_FILES = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)/final.stamp $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.py \
	$(FLOW_DIR)/eco_finish.tcl $(FLOW_DIR)/route_pre.tcl $(FLOW_DIR)/connect.tcl $(FLOW_DIR)/final_pre.tcl
ECO_STAMP = $(FLOW_WORK)/stamps/$(ECO_VARIANT)/eco.stamp

eco-stage: final
	@key=$$( { cat $(ECO_KEY_FILES); echo '$(ECO_MARGINS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -s $(ECO_RESULTS)/6_final.odb ] && [ -s $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$key" ]; then \
		echo "eco: inputs unchanged, results kept"; \
	else \
		rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco FLOW_VARIANT=$(FLOW_VARIANT) && \
		mkdir -p $(dir $(ECO_STAMP)) && echo $$key > $(ECO_STAMP); \
	fi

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
