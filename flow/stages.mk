# IREC implementation stages

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
IREC_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(IREC_ROOT)/build/flow
FLOW_RTL ?= $(sort $(wildcard $(IREC_ROOT)/rtl/*.sv))
export FLOW_BUILD
export TMPDIR = /tmp

FLOW_STAGE ?= $(IREC_ROOT)/flow/stage.sh
FLOW_OPENROAD = openroad -no_init -exit -threads 4
FLOW_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(IREC_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs VERILOG_FILES='$(FLOW_RTL)' NUM_CORES=4
FLOW_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/irec/base
FLOW_ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/irec/base
FLOW_SHARED = $(IREC_ROOT)/flow/common.tcl $(IREC_ROOT)/flow/settings.tcl \
  $(IREC_ROOT)/constraints/irec_func.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan pdn place check-floorplan-bad

# Synthesis in ORFS, started clean whenever an input changed
synth:
	$(FLOW_STAGE) synth $(FLOW_BUILD)/1_synth.odb \
	  "$(FLOW_RTL) $(IREC_ROOT)/flow/config.mk $(IREC_ROOT)/constraints/irec_func.sdc" \
	  "$(FLOW_ORFS) clean_synth synth && \
	   cp $(FLOW_ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb && \
	   cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
	   cp $(FLOW_ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt"

# Own OpenROAD stages, each from the previous database
floorplan: synth
	$(FLOW_STAGE) floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  "$(FLOW_BUILD)/1_synth.odb $(IREC_ROOT)/flow/floorplan.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/floorplan.tcl"

pdn: floorplan
	$(FLOW_STAGE) pdn $(FLOW_BUILD)/2_pdn.odb \
	  "$(FLOW_BUILD)/2_floorplan.odb $(IREC_ROOT)/flow/pdn.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/pdn.tcl"

place: pdn
	$(FLOW_STAGE) place $(FLOW_BUILD)/3_place.odb \
	  "$(FLOW_BUILD)/2_pdn.odb $(IREC_ROOT)/flow/place.tcl $(IREC_ROOT)/flow/timing.tcl \
	   $(IREC_ROOT)/flow/picture.py $(IREC_ROOT)/constraints/irec_shift.sdc \
	   $(IREC_ROOT)/constraints/irec_capture.sdc $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/place.tcl && \
	   FLOW_MODE=shift $(FLOW_OPENROAD) $(IREC_ROOT)/flow/timing.tcl && \
	   FLOW_MODE=capture $(FLOW_OPENROAD) $(IREC_ROOT)/flow/timing.tcl && \
	   klayout -zz -r $(IREC_ROOT)/flow/picture.py -rd build=$(FLOW_BUILD)"

# Show the floorplan check failing on copies with a moved macro, a pin on the
# wrong edge and an overfull channel
check-floorplan-bad: place
	for fault in move_macro pin_side density; do \
	  python3 $(IREC_ROOT)/scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb --fault $$fault; \
	  test $$? -eq 1 || exit 1; \
	done
	@echo "check-floorplan-bad: every planted fault failed, as expected"

.PHONY: scan scan-sim

# Stitch the scan chains on the placed database
scan: place
	$(FLOW_STAGE) scan $(FLOW_BUILD)/3_scan.odb \
	  "$(FLOW_BUILD)/3_place.odb $(IREC_ROOT)/flow/scan.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/scan.tcl"

# Shift patterns through every chain of the stitched netlist
scan-sim: scan
	python3 $(IREC_ROOT)/scripts/scan_shift_sim.py $(FLOW_BUILD)/3_scan.v $(FLOW_BUILD)/reports/scan_chains.txt \
	  --work $(FLOW_BUILD)/scan_sim

.PHONY: cts groute grepair clock-report clock-report-bad

# Clock tree from the stitched design, then repair with the built tree's port budgets
cts: scan
	$(FLOW_STAGE) cts $(FLOW_BUILD)/4_cts.odb \
	  "$(FLOW_BUILD)/3_scan.odb $(IREC_ROOT)/flow/cts.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/cts.tcl"

# Global route with the congestion map
groute: cts
	$(FLOW_STAGE) groute $(FLOW_BUILD)/5_groute.odb \
	  "$(FLOW_BUILD)/4_cts.odb $(IREC_ROOT)/flow/route.tcl $(IREC_ROOT)/flow/groute_report.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/route.tcl"

# Repair on the global route's parasitics, legalize and route globally again
grepair: groute
	$(FLOW_STAGE) grepair $(FLOW_BUILD)/5_grepair.odb \
	  "$(FLOW_BUILD)/5_groute.odb $(IREC_ROOT)/flow/grepair.tcl $(IREC_ROOT)/flow/groute_report.tcl \
	   $(IREC_ROOT)/constraints/irec_shift.sdc $(IREC_ROOT)/constraints/irec_capture.sdc $(FLOW_SHARED)" \
	  "for step in func shift capture route refine; do \
	     FLOW_STEP=\$$step $(FLOW_OPENROAD) $(IREC_ROOT)/flow/grepair.tcl || exit 1; \
	   done"

# Measure the tree: insertion delay, port register skew and macro lead
clock-report: cts
	python3 $(IREC_ROOT)/scripts/clock_report.py $(FLOW_BUILD)/4_cts.odb

# Show the clock report failing on a copy with one port register clocked late
clock-report-bad: cts
	python3 $(IREC_ROOT)/scripts/clock_report.py $(FLOW_BUILD)/4_cts.odb --fault late_sink; \
	  status=$$?; test $$status -eq 1 && echo "clock-report-bad: the late_sink fault failed, as expected"

include $(FLOW_DIR)/finish.mk
