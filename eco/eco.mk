# Offset clamp ECO, release 1.1

# The frozen sources stay as they are. Every change is a patch in eco/, applied to a copy under build/eco/src.
ECO_WORK := build/eco
ECO_SOURCE := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_JOBS ?= 4

.PHONY: eco-sources eco-model eco-design eco-bench eco-mutant eco-synth

# Patch a fresh copy, then update the working copy only where content changed, so that the synthesis does not
# run again for an unchanged file
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_WORK)/fresh
	mkdir -p $(ECO_WORK)/fresh
	cp -a rtl model tb tests $(ECO_WORK)/fresh/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -d $(ECO_WORK)/fresh --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
			{ echo "eco: FAIL: $$patch does not apply cleanly"; exit 1; }; \
	done
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_WORK)/fresh/ $(ECO_SOURCE)/
	rm -rf $(ECO_WORK)/fresh
	@echo "eco: sources in $(ECO_SOURCE)"

# Patched model, its directed tests and the regenerated cases
# The patched generator also runs on the release model. The clamp goals must then fail, or they would prove
# nothing, and the release case sets must come out exactly as committed, so that only the clamp changes them.
ECO_MODEL_BUILD := $(ECO_WORK)/model

eco-model: eco-sources
	$(MAKE) --no-print-directory -C $(ECO_SOURCE)/model BUILD=$(abspath $(ECO_MODEL_BUILD)) \
		CASES=$(abspath $(ECO_SOURCE))/tests/cases $(abspath $(ECO_MODEL_BUILD))/test_model \
		$(abspath $(ECO_MODEL_BUILD))/gen_cases
	$(ECO_MODEL_BUILD)/test_model
	rm -rf $(ECO_SOURCE)/tests/cases
	set -o pipefail; $(ECO_MODEL_BUILD)/gen_cases -v $(ECO_SOURCE)/tests/cases | tee $(ECO_MODEL_BUILD)/gen_cases.log | \
		grep -v ' block '
	gcc -std=c99 -O2 -Wall -Wextra -pedantic -I$(ECO_SOURCE)/model -o $(ECO_MODEL_BUILD)/gen_cases_release \
		$(ECO_SOURCE)/model/gen_cases.c model/aloe_lic_model.c
	@rm -rf $(ECO_MODEL_BUILD)/release_cases
	@$(ECO_MODEL_BUILD)/gen_cases_release $(ECO_MODEL_BUILD)/release_cases > $(ECO_MODEL_BUILD)/gen_cases_release.log; \
	status=$$?; missed=$$(grep -c '^  clamp .*MISSED$$' $(ECO_MODEL_BUILD)/gen_cases_release.log); \
	if [ $$status -ne 0 ] && [ "$$missed" -eq 8 ]; then \
		echo "eco: the release model misses all 8 clamp goals, as it must"; \
	else \
		echo "eco: FAIL: the release model misses $$missed of the 8 clamp goals (status $$status)"; exit 1; \
	fi
	@diff -r -q -x clamp tests/cases $(ECO_MODEL_BUILD)/release_cases || \
		{ echo "eco: FAIL: the patched generator changes the release cases without the clamp"; exit 1; }
	@echo "eco: with the release model, the patched generator writes the committed cases"
	@echo "eco: changed case files against tests/cases:"
	@diff -r -q tests/cases $(ECO_SOURCE)/tests/cases | sed 's/^/  /' || true

# Design description of the patched copy, for the ECO's sign-off configuration
eco-design: eco-model
	python3 eco/design_json.py design.json $(ECO_SOURCE) $(ECO_WORK)/design.json

# Synthesis of the patched RTL in a flow variant of its own, compared with the release synthesis
# The timing step reads both synthesized databases at SS with ideal clocks and no wires, so its slack only
# compares the two netlists.
ECO_SYNTH_VARIANT ?= eco_rtl
ECO_RELEASE_RESULTS ?= $(FLOW_WORK)/results/asap7/aloe_lic/base
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/aloe_lic/$(ECO_SYNTH_VARIANT)
ECO_SYNTH_TIMING = openroad -exit -no_init -no_splash -threads 1 eco/synth_timing.tcl 2>&1 | \
	grep -e '^synth_timing' -e '^worst slack' -e 'ERROR'

eco-synth: eco-sources
	$(ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) NUM_CORES=$(ECO_JOBS) \
		VERILOG_FILES="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth
	ln -sfn 1_2_yosys.v $(ECO_SYNTH_RESULTS)/1_synth.v
	python3 eco/compare_synth.py $(ECO_RELEASE_RESULTS)/1_2_yosys.v $(ECO_SYNTH_RESULTS)/1_2_yosys.v
	set -o pipefail; TIMING_LABEL=release TIMING_ODB=$(ECO_RELEASE_RESULTS)/1_synth.odb \
		TIMING_SDC=$(ECO_RELEASE_RESULTS)/1_synth.sdc $(ECO_SYNTH_TIMING)
	set -o pipefail; TIMING_LABEL=ECO TIMING_ODB=$(ECO_SYNTH_RESULTS)/1_synth.odb \
		TIMING_SDC=$(ECO_SYNTH_RESULTS)/1_synth.sdc $(ECO_SYNTH_TIMING)

# Testbench on the patched RTL, or on ECO_NETLIST with the kit's cell models, with the regenerated cases
ECO_NETLIST ?=

eco-bench: eco-model
	ECO_SOURCE=$(ECO_SOURCE) ECO_BENCH_WORK=$(ECO_WORK)/bench$(if $(ECO_NETLIST),_netlist) \
		ECO_NETLIST=$(ECO_NETLIST) ECO_JOBS=$(ECO_JOBS) eco/bench.sh

# Mutants of the clamp, each of which the clamp run must kill
eco-mutant: eco-model
	ECO_SOURCE=$(ECO_SOURCE) ECO_MUTANT_WORK=$(ECO_WORK)/mutants ECO_JOBS=$(ECO_JOBS) eco/mutants.sh
