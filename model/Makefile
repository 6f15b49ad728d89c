# Aloe-LIC reference model and test cases

CC := gcc
CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
BUILD ?= ../build/model
CASES ?= ../tests/cases

.PHONY: all cases check clean

all: cases

$(BUILD):
	mkdir -p $@

$(BUILD)/gen_cases: gen_cases.c aloe_lic_model.c aloe_lic_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gen_cases.c aloe_lic_model.c

$(BUILD)/test_model: test_model.c aloe_lic_model.c aloe_lic_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ test_model.c aloe_lic_model.c

cases: $(BUILD)/gen_cases
	mkdir -p $(CASES)
	$(BUILD)/gen_cases $(CASES)

# Regenerate into the build folder and compare, so stale committed cases fail
check: $(BUILD)/test_model $(BUILD)/gen_cases
	$(BUILD)/test_model
	rm -rf $(BUILD)/cases
	$(BUILD)/gen_cases -v $(BUILD)/cases > $(BUILD)/gen_cases.log
	diff -r -q $(BUILD)/cases $(CASES)
	@echo "committed cases match the generator"

clean:
	rm -rf $(BUILD)
