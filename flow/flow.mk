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

# Clamp the LIC offsets on the routed database, in a variant of its own, and finish it
# The ECO times FLOW_VARIANT's final database on the SPEF that sign-off extracts from it, adds the clamp and
# its repairs, routes the changed nets on a cropped copy and writes ECO_VARIANT, whose final stage gives the
# new GDS. A route whose held wiring blocks a changed net gives that net back with its wires taken up and
# runs again, at most three times.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_EXTRACTION = $(abspath $(FLOW_DIR)/../build/signoff/$(FLOW_VARIANT)_extraction)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/aloe_lic/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/aloe_lic/$(ECO_VARIANT)
ECO_MARGINS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2 ECO_PORT_HOLD_MARGIN=20
ECO_ROUTE = ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_ITERATIONS=10 ECO_WINDOW_MARGIN=5
ECO_THREADS ?= 14

eco-extraction:
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) --out $(ECO_EXTRACTION) -j $(JOBS)

eco: eco-extraction
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) ECO_RESULTS=$(ECO_RESULTS) $(ECO_MARGINS) \
		ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/FF.spef \
		RUN_SCRIPT=$(FLOW_DIR)/eco_clamp.tcl RUN_LOG_NAME_STEM=6_eco_clamp run
	mkdir -p $(ECO_REPORTS) && cp $(ECO_RESULTS)/6_eco_nets.txt $(ECO_RESULTS)/6_eco_route_nets.txt
	for attempt in 1 2 3; do \
		$(ECO_ROUTE) openroad -python -no_init -exit $(FLOW_DIR)/eco_clamp_route.py crop $(ECO_RESULTS)/6_eco_placed.odb \
			$(ECO_RESULTS)/6_eco_route_nets.txt $(ECO_RESULTS)/6_eco_cropped.def || exit 1; \
		/usr/bin/time -v -o $(ECO_REPORTS)/6_eco_route_time_$$attempt.txt $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(ECO_ROUTE) \
			NUM_CORES=$(ECO_THREADS) ECO_CROPPED_DEF=$(ECO_RESULTS)/6_eco_cropped.def \
			ECO_CROPPED_ROUTED=$(ECO_RESULTS)/6_eco_cropped_routed.odb ECO_DRC_REPORT=$(ECO_REPORTS)/6_eco_route_drc.rpt \
			RUN_SCRIPT=$(FLOW_DIR)/eco_clamp_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt run || exit 1; \
		grep -E 'Elapsed|Maximum resident' $(ECO_REPORTS)/6_eco_route_time_$$attempt.txt; \
		openroad -python -no_init -exit $(FLOW_DIR)/eco_clamp_route.py splice $(ECO_RESULTS)/6_eco_placed.odb \
			$(ECO_RESULTS)/6_eco_route_nets.txt $(ECO_RESULTS)/6_eco_cropped_routed.odb $(ECO_REPORTS)/6_eco_route_drc.rpt \
			$(ECO_RESULTS)/6_eco_routed.odb; \
		status=$$?; [ $$status = 0 ] && break; [ $$status = 3 ] && [ $$attempt != 3 ] || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) ECO_RESULTS=$(ECO_RESULTS) RUN_SCRIPT=$(FLOW_DIR)/eco_finish.tcl \
		RUN_LOG_NAME_STEM=6_eco_finish run
	cp $(FLOW_WORK)/results/asap7/aloe_lic/$(FLOW_VARIANT)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cd $(ECO_RESULTS) && for file in ../$(FLOW_VARIANT)/[1-5]_*; do ln -sfn $$file .; done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	python3 $(FLOW_DIR)/eco_clamp_check.py $(FLOW_WORK)/results/asap7/aloe_lic/$(FLOW_VARIANT)/6_final.v \
		$(ECO_RESULTS)/6_final.v $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Run the ECO again only when the routed database, the scripts or the margins change
ECO_KEY_FILES = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)/final.stamp $(FLOW_DIR)/eco_clamp.tcl $(FLOW_DIR)/eco_clamp_route.py \
	$(FLOW_DIR)/eco_clamp_route.tcl $(FLOW_DIR)/eco_finish.tcl $(FLOW_DIR)/eco_clamp_check.py $(FLOW_DIR)/route_pre.tcl \
	$(FLOW_DIR)/connect.tcl $(FLOW_DIR)/final_pre.tcl
ECO_STAMP = $(FLOW_WORK)/stamps/$(ECO_VARIANT)/eco.stamp

eco-stage: final
	@key=$$( { cat $(ECO_KEY_FILES); echo "$(ECO_MARGINS) $(ECO_ROUTE)"; } | sha256sum | cut -d' ' -f1 ); \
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
