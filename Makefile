# Aloe-LIC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/aloe_lic.toml
JOBS ?= 8
CI_PLACED := build/flow/results/asap7/aloe_lic/ci/3_3_place_gp.odb

.PHONY: all model model-check bench function early-ci ci signoff picture

all: bench

# Reference model and generated test cases
model:
	$(MAKE) -C model

model-check:
	$(MAKE) -C model check

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

# Testbench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,goals --out build/signoff/function -j $(JOBS)

# Constraints and taps on the CI placement
early-ci:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff/early -j $(JOBS)

# Continuous integration: model cases, function, flow through global placement
ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-ci

# Whole flow to GDS, then sign-off and the project's own checks
signoff: final
	-signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
	$(MAKE) --no-print-directory own-checks

include flow/flow.mk
include scripts/checks.mk

# Layout picture of the placed design, by unit
picture:
	mkdir -p build/checks
	ODB=build/flow/results/asap7/aloe_lic/base/3_place.odb BOXES=build/checks/boxes.txt \
		openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/checks/boxes.txt runs/aloe_lic_placed.png
