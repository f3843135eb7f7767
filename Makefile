# IREC build and sign-off

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/irec.toml
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
JOBS ?= 8

.PHONY: all test bench-check mutants model cases flow place early check-floorplan check-floorplan-bad ci ci-flow signoff clean

all: test

# Run the model's own checks
model:
	python3 model/test_model.py

# Regenerate the bench vectors from the model
cases:
	python3 tests/gen_cases.py

# Run the bench on the RTL with coverage, then the mutants
test: model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/test
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

include flow/stages.mk

# Judge constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb -j $(JOBS) --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	python3 scripts/check_floorplan.py build/flow/3_place.odb

ci: test ci-flow

ci-flow: place early check-floorplan check-floorplan-bad four-state four-state-bad fetch-stages fetch-stages-bad

clean:
	rm -rf build/flow build/signoff build/checks

# Rebuild every stage to the GDS and views, then run sign-off and the own checks
# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a
# run whose figures are to be kept (sign-off's record check compares with it).
SIGNOFF_FLAGS ?=
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/irec || status=1; \
	python3 scripts/ir_report.py build/signoff/irec/ir || status=1; \
	python3 scripts/scan_shift_sim.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.txt \
	  --work $(FLOW_BUILD)/scan_sim_final || status=1; \
	python3 scripts/clock_report.py $(FLOW_BUILD)/6_final.odb --spef $(FLOW_BUILD)/views/irec_slow.spef || status=1; \
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb || status=1; \
	python3 scripts/four_state_sim.py --work $(CHECK_BUILD)/four_state || status=1; \
	python3 scripts/check_fetch_stages.py $(FLOW_BUILD)/1_synth.v --work $(CHECK_BUILD)/fetch_stages || status=1; \
	exit $$status

# Show the IR report failing on damaged copies of the drop files
.PHONY: ir-report-bad
ir-report-bad:
	for fault in over unparsed missing_rail; do \
	  python3 scripts/ir_report.py build/signoff/irec/ir --bad $$fault; \
	  test $$? -eq 1 || exit 1; \
	done
	@echo "ir-report-bad: every damaged copy failed, as expected"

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
