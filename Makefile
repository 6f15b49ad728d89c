# Aloe-LIC build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/aloe_lic.toml
JOBS ?= 8

.PHONY: all model model-check bench early signoff ci clean-signoff

all: bench

# Reference model and generated test cases
model:
	$(MAKE) -C model

model-check:
	$(MAKE) -C model check

# Testbench on the RTL, under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

include flow/flow.mk
