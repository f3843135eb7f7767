# IREC build and sign-off

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/irec.toml
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
JOBS ?= 8

.PHONY: all test bench-check mutants model cases flow place early check-floorplan check-floorplan-bad ci signoff clean

all: test

# Run the model's own checks
model:
	python3 model/test_model.py

# Regenerate the bench vectors from the model
cases:
	python3 tests/gen_cases.py

# Run the bench on the RTL, then the mutants
test: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/test
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

include flow/stages.mk

# Judge constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb -j $(JOBS) --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	python3 scripts/check_floorplan.py build/flow/3_place.odb

ci: test place early check-floorplan check-floorplan-bad four-state four-state-bad fetch-stages fetch-stages-bad

clean:
	rm -rf build/flow build/signoff

# Own checks, each shown failing on a bad input
CHECK_BUILD ?= build/checks

.PHONY: four-state four-state-bad fetch-stages fetch-stages-bad

# Simulate the RTL in four states from power-up through both resets
four-state:
	python3 scripts/four_state_sim.py --work $(CHECK_BUILD)/four_state

# Expect the X check to fail on a formatter whose smp_valid has no reset
four-state-bad:
	python3 scripts/four_state_sim.py --work $(CHECK_BUILD)/four_state --bad; \
	  status=$$?; test $$status -eq 1 && echo "four-state-bad: the bad input failed, as expected"

# Trace the fetch bus stages in the synthesized netlist
fetch-stages: synth
	python3 scripts/check_fetch_stages.py $(FLOW_BUILD)/1_synth.v --work $(CHECK_BUILD)/fetch_stages

# Expect the stage check to fail on a third flop and on a reset stage
fetch-stages-bad: synth
	python3 scripts/check_fetch_stages.py $(FLOW_BUILD)/1_synth.v --work $(CHECK_BUILD)/fetch_stages --bad extra_flop; \
	  status=$$?; test $$status -eq 1 && echo "fetch-stages-bad: the extra flop failed, as expected"
	python3 scripts/check_fetch_stages.py $(FLOW_BUILD)/1_synth.v --work $(CHECK_BUILD)/fetch_stages --bad reset; \
	  status=$$?; test $$status -eq 1 && echo "fetch-stages-bad: the reset stage failed, as expected"
