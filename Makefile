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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# Constraints and taps on the CI placement
early-ci:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff/early -j $(JOBS)

# Continuous integration: model cases, function, flow through global placement
ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-ci

# Whole flow to GDS, then sign-off, the project's own checks and their faults, and the hand-off views
# RECORD=1 writes the sign-off run's figures to runs/signoff.csv. RELEASE=1 then applies the release bars in a
# second run with its own folder, beside the own checks, since a release run compares with the record and
# can't write it. Every step runs, and the target fails at the end if any of them failed.
# With ECO=1 (release 1.1) the release 1.0 configuration first signs off its own database in the background
# (and with --release if RELEASE=1; it records nothing), while the ECO stage runs on the routed database and
# the patched RTL is synthesized. Once those runs end, the ECO's configuration, the own checks and the views
# judge the ECO's database; at most two sign-off runs share the machine at a time.
ECO ?= 0
RECORD ?= 0
RELEASE ?= 0
ECO_CONFIG := signoff/aloe_lic_eco.toml
SIGNOFF_VARIANT = $(if $(filter 1,$(ECO)),$(FLOW_VARIANT)_eco,$(FLOW_VARIANT))
SIGNOFF_ON = FLOW_VARIANT=$(SIGNOFF_VARIANT) FLOW_RESULTS=build/flow/results/asap7/aloe_lic/$(SIGNOFF_VARIANT)
# Sign-off runs its faults' commands in copies of the project. They must not inherit this make's variables or
# the checks' exported settings, which name the real build folder and, with ECO=1, the patched sources.
# Make puts the command line's variables (ECO=1 among them) into the environment as well.
SIGNOFF_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CHECKS_BUILD -u FLOW_RESULTS -u FOUR_STATE_RTL \
	-u FOUR_STATE_CASE -u CLOSURE_SIGNOFF_REPORT -u CHECK_SIGNOFF_DIR -u ECO -u RECORD -u RELEASE -u JOBS -u FLOW_VARIANT
BASE_RUN = $(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT)
SIGNOFF_RUN = $(SIGNOFF_ENV) $(if $(filter 1,$(ECO)),signoff run $(ECO_CONFIG) -D release=$(FLOW_VARIANT),signoff run \
	$(SIGNOFF_CONFIG)) -D variant=$(SIGNOFF_VARIANT)

signoff: final
	status=0; mkdir -p build/signoff; \
	if [ "$(ECO)" = 1 ]; then \
		$(BASE_RUN) -j $(JOBS) > build/signoff/aloe_lic.log 2>&1 & base=$$!; \
		if [ "$(RELEASE)" = 1 ]; then \
			$(BASE_RUN) -j $(JOBS) --release --out build/signoff/aloe_lic_release > build/signoff/aloe_lic_release.log 2>&1 & \
			base_release=$$!; \
		fi; \
		$(MAKE) --no-print-directory eco-stage eco-design eco-synth || status=1; \
		wait $$base || status=1; \
		echo "release 1.0 configuration on its own database:"; grep -E '^(SIGNOFF|  )' build/signoff/aloe_lic.log | tail -40; \
		if [ "$(RELEASE)" = 1 ]; then \
			wait $$base_release || status=1; \
			echo "release 1.0 configuration, release bars:"; grep -E '^(SIGNOFF|  )' build/signoff/aloe_lic_release.log | tail -40; \
		fi; \
	fi; \
	$(SIGNOFF_RUN) -j $(JOBS) $(if $(filter 1,$(RECORD)),--record) || status=1; \
	if [ "$(RELEASE)" = 1 ]; then \
		$(SIGNOFF_RUN) -j $(JOBS) --release --out build/signoff/release > build/signoff/release.log 2>&1 & release=$$!; \
	fi; \
	$(MAKE) --no-print-directory own-checks $(SIGNOFF_ON) || status=1; \
	$(MAKE) --no-print-directory check-faults $(SIGNOFF_ON) || status=1; \
	$(MAKE) --no-print-directory views $(SIGNOFF_ON) || status=1; \
	$(MAKE) --no-print-directory check-views-read || status=1; \
	$(MAKE) --no-print-directory check-views-faults || status=1; \
	if [ "$(RELEASE)" = 1 ]; then \
		wait $$release || status=1; \
		echo "release bars, $(SIGNOFF_RUN):"; grep -E '^(SIGNOFF|  )' build/signoff/release.log | tail -40; \
	fi; \
	exit $$status

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

# Layout pictures of the final database: by unit (the ECO's clamp cells in magenta), and the routing from the GDS
PICTURE_STAGE ?= 6_final
PICTURE_NAME ?= $(if $(filter 1,$(ECO)),aloe_lic_eco,aloe_lic)

picture:
	mkdir -p build/checks
	ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb BOXES=build/checks/boxes.txt \
		openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/checks/boxes.txt runs/$(PICTURE_NAME)_units.png
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/$(PICTURE_NAME)_routed.png
include eco/eco.mk
