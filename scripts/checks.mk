# Aloe-LIC own checks

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CHECKS_BUILD ?= $(abspath $(CHECKS_DIR)/../build/checks)
FLOW_VARIANT ?= base
export FLOW_RESULTS ?= build/flow/results/asap7/aloe_lic/$(FLOW_VARIANT)

# The release 1.1 ECO's own checks read the patched RTL and its cases
ifeq ($(ECO),1)
export FOUR_STATE_RTL ?= build/eco/src/rtl
export FOUR_STATE_CASE ?= build/eco/src/tests/cases/reset
export CLOSURE_SIGNOFF_REPORT ?= build/signoff/aloe_lic_eco/report.json
export CHECK_SIGNOFF_DIR ?= build/signoff/aloe_lic_eco
endif

OWN_CHECKS := check-four-state check-scan-shift check-vt-mix check-utilization check-clock-tree check-closure-report

.PHONY: own-checks check-faults check-closure-nets $(OWN_CHECKS)

# Run every check, one at a time, going on after a failure
own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k $(OWN_CHECKS)

# Look for unknown control outputs after reset in Icarus
check-four-state:
	$(CHECKS_DIR)/check_four_state.sh

# Shift a pattern through the 16 chains of the final netlist
check-scan-shift:
	mkdir -p $(CHECKS_BUILD) && set -o pipefail && python3 $(CHECKS_DIR)/check_scan_shift.py 2>&1 | tee $(CHECKS_BUILD)/scan_shift.log

# Count the SLVT share of the final database
check-vt-mix:
	$(CHECKS_DIR)/run_openroad.sh vt_mix $(CHECKS_DIR)/check_vt_mix.tcl 10

# Check the outline and the starting utilization
check-utilization:
	$(CHECKS_DIR)/run_openroad.sh utilization $(CHECKS_DIR)/check_utilization.tcl 10

# Measure insertion delay and skew at SS, TT and FF
check-clock-tree:
	$(CHECKS_DIR)/check_clock_tree.sh

# Write the hand-off closure report to doc/closure_report.rst
check-closure-report:
	python3 $(CHECKS_DIR)/check_closure_report.py

# Judge the watched nets alone, without the sign-off report, as the faults check does
check-closure-nets:
	CLOSURE_SCOPE=nets python3 $(CHECKS_DIR)/check_closure_report.py

# Plant one fault for each check and expect each check to fail on it
FAULT_RESULTS := $(FLOW_RESULTS)
FAULT_ODB ?= $(FAULT_RESULTS)/6_final.odb
FAULT_FLOORPLAN_ODB ?= $(FAULT_RESULTS)/2_floorplan.odb

check-faults:
	FAULT_ODB=$(FAULT_ODB) FAULT_FLOORPLAN_ODB=$(FAULT_FLOORPLAN_ODB) $(CHECKS_DIR)/check_faults.sh
