# Aloe-LIC hand-off views

VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_SCRIPTS)/..)
VIEWS_RESULTS := $(VIEWS_PROJECT)/build/flow/results/asap7/aloe_lic/$(or $(FLOW_VARIANT),base)

VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= $(VIEWS_PROJECT)/build/views
VIEWS_SDC := $(VIEWS_PROJECT)/constraints/aloe_lic_func.sdc
VIEWS_SHIFT_SDC := $(VIEWS_PROJECT)/constraints/aloe_lic_shift.sdc

# Trial runs on an unrouted database only
# VIEWS_ESTIMATE = 1 times the Liberty and SDC views on parasitics estimated from placement, and VIEWS_SKIP
# names views to leave out (aloe_lic.gds aloe_lic.spef).
VIEWS_ESTIMATE ?= 0
VIEWS_SKIP ?=

VIEWS_LIBERTY := $(VIEWS_DIR)/aloe_lic_ss.lib $(VIEWS_DIR)/aloe_lic_tt.lib $(VIEWS_DIR)/aloe_lic_ff.lib
VIEWS_ALL := aloe_lic.gds aloe_lic.lef aloe_lic.v aloe_lic.spef $(notdir $(VIEWS_LIBERTY)) aloe_lic_clock.csv \
	aloe_lic_func.sdc aloe_lic_shift.sdc
VIEWS_WANTED := $(addprefix $(VIEWS_DIR)/,$(filter-out $(VIEWS_SKIP),$(VIEWS_ALL)))
VIEWS_PARASITICS := $(if $(filter 1,$(VIEWS_ESTIMATE)),,$(VIEWS_DIR)/aloe_lic.spef)
VIEWS_COMMON := $(VIEWS_SCRIPTS)/views_common.tcl $(VIEWS_SCRIPTS)/run_views.sh

VIEWS_RUN = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SDC=$(or $(VIEWS_MODE_SDC),$(VIEWS_SDC)) VIEWS_SPEF=$(abspath $(VIEWS_DIR))/aloe_lic.spef \
	VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) VIEWS_OUT=$(abspath $@) $(VIEWS_SCRIPTS)/run_views.sh

.PHONY: views

# Write every view, then list them
views: $(VIEWS_WANTED)
	@VIEWS_SKIP='$(VIEWS_SKIP)' VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) $(VIEWS_SCRIPTS)/check_views.sh $(VIEWS_DIR) $(VIEWS_ALL)

# Stop at a missing input
$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "VIEWS FAIL: missing input $@"; exit 1

# Copy the layout
$(VIEWS_DIR)/aloe_lic.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	@echo "views: copying $<"
	@test -s $< || { echo "VIEWS FAIL: $< is empty"; exit 1; }
	@cp $< $@.part && mv $@.part $@ && echo "views: wrote $@ ($$(stat -c %s $@) bytes)"

# Extract the parasitics
$(VIEWS_DIR)/aloe_lic.spef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_spef.tcl $(VIEWS_COMMON)
	@$(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_spef.tcl

# Write the abstract and the netlist
$(VIEWS_DIR)/aloe_lic.lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_lef.tcl $(VIEWS_COMMON)
	@$(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_lef.tcl

$(VIEWS_DIR)/aloe_lic.v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_netlist.tcl $(VIEWS_COMMON)
	@$(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_netlist.tcl

# Write each corner's timing model in a session of its own
# The same session measures the clock arrival at the registers and at the SDC view's reference register.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/aloe_lic_%.lib: $(VIEWS_ODB) $(VIEWS_PARASITICS) $(VIEWS_SDC) $(VIEWS_DIR)/aloe_lic_func.sdc \
		$(VIEWS_SCRIPTS)/write_liberty.tcl $(VIEWS_COMMON)
	@VIEWS_CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))) VIEWS_REFERENCE_SDC=$(abspath $(VIEWS_DIR))/aloe_lic_func.sdc \
		$(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_liberty.tcl

# Join the corners' clock arrival rows
$(VIEWS_DIR)/aloe_lic_clock.csv: $(VIEWS_LIBERTY) $(VIEWS_SCRIPTS)/clock_arrival.py
	@python3 $(VIEWS_SCRIPTS)/clock_arrival.py write $@ --parts $(VIEWS_DIR)/parts

# Write the constraints of each mode as the timer reads them
# The source SDC calls the sign-off tool's own procedures and picks its reference register from this layout's
# clock tree, so a copy of it would not read elsewhere. The written file is plain SDC with that register named.
$(VIEWS_DIR)/aloe_lic_func.sdc: $(VIEWS_ODB) $(VIEWS_PARASITICS) $(VIEWS_SDC) $(VIEWS_SCRIPTS)/write_sdc.tcl $(VIEWS_COMMON)
	@VIEWS_MODE=func $(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_sdc.tcl

$(VIEWS_DIR)/aloe_lic_shift.sdc: VIEWS_MODE_SDC = $(VIEWS_SHIFT_SDC)
$(VIEWS_DIR)/aloe_lic_shift.sdc: $(VIEWS_ODB) $(VIEWS_PARASITICS) $(VIEWS_SHIFT_SDC) $(VIEWS_SCRIPTS)/write_sdc.tcl $(VIEWS_COMMON)
	@VIEWS_MODE=shift $(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_sdc.tcl

.PHONY: check-views-read check-views-faults doc-clock-table

# Read the views as the top does and hold them to the limits
# The clock table of the integration notes must equal the clock arrival view.
check-views-read:
	@status=0; \
	python3 scripts/read_views.py $(VIEWS_DIR) signoff/aloe_lic.limits.toml || status=1; \
	python3 scripts/clock_arrival.py check $(VIEWS_DIR)/aloe_lic_clock.csv --doc doc/integration.rst || status=1; \
	exit $$status

# Show the reader failing on a clock arrival view without the fast corner and on one with a mean too early
check-views-faults:
	@scripts/check_views_faults.sh $(VIEWS_DIR)

# Regenerate the clock table of the integration notes from the clock arrival view
doc-clock-table:
	@python3 scripts/clock_arrival.py document $(VIEWS_DIR)/aloe_lic_clock.csv --doc doc/integration.rst --source "$(RUN_NAME)"
