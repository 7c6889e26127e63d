# Project checks of what sign-off doesn't measure
#
# Each target prints its figure as 'FIGURE name value' and fails on a miss or
# when it can't run. A database is the newest of the listed stages that
# exists, unless given on the command line (CHECKS_LANE_ODB=..., CHECKS_TOP_ODB=...,
# CHECKS_TOP_FLOORPLAN=..., CHECKS_TOP_LATEST=...).

PYTHON ?= python3

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_SCRIPTS := $(CHECKS_PROJECT)/tests/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases/checks
CHECKS_WORK := $(CHECKS_PROJECT)/build/checks
CHECKS_LANE_RESULTS := $(CHECKS_PROJECT)/build/rop_lane/results/asap7/rop_lane/base
CHECKS_TOP_RESULTS := $(CHECKS_PROJECT)/build/rop_top/results/asap7/rop_top/base
CHECKS_ODB_PYTHON := openroad -python -exit -no_splash -threads 1

# Stages with scan chains, and every stage with a floorplan
CHECKS_PLACED_STAGES := 6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb \
                        3_6_place_repair_timing.odb 3_5_place_dp.odb 3_4_place_resized.odb 3_3_place_gp.odb
CHECKS_FLOORPLAN_STAGES := $(CHECKS_PLACED_STAGES) 2_floorplan.odb

checks_newest = $(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,$(2))) 2>/dev/null))

CHECKS_LANE_ODB ?= $(call checks_newest,$(CHECKS_LANE_RESULTS),$(CHECKS_PLACED_STAGES))
CHECKS_LANE_NETLIST ?= $(firstword $(wildcard $(CHECKS_LANE_RESULTS)/6_final.v) $(CHECKS_LANE_RESULTS)/1_2_yosys.v)
CHECKS_TOP_ODB ?= $(call checks_newest,$(CHECKS_TOP_RESULTS),$(CHECKS_PLACED_STAGES))
CHECKS_TOP_FLOORPLAN ?= $(call checks_newest,$(CHECKS_TOP_RESULTS),$(CHECKS_FLOORPLAN_STAGES))
CHECKS_TOP_LATEST ?= $(call checks_newest,$(CHECKS_TOP_RESULTS),$(CHECKS_FLOORPLAN_STAGES) 1_synth.odb)

checks_need = @test -n "$(1)" -a -f "$(1)" || { echo "$(2): no database or netlist to check"; exit 1; }

.PHONY: checks check-reset-top check-reset-lane check-scan-lane check-scan-top check-scan-top-skew \
        check-vt-lane check-vt-top check-lane-utilization check-top-channels checks-faults

checks: check-reset-top check-reset-lane check-scan-lane check-scan-top check-scan-top-skew \
        check-vt-lane check-vt-top check-lane-utilization check-top-channels

# Four-state reset: the top's RTL, and the lane's final netlist alone (its
# synthesized one before routing)
check-reset-top:
	$(PYTHON) $(CHECKS_SCRIPTS)/reset_unknowns.py top --work $(CHECKS_WORK)/reset_top

check-reset-lane:
	$(call checks_need,$(CHECKS_LANE_NETLIST),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/reset_unknowns.py lane $(CHECKS_LANE_NETLIST) --work $(CHECKS_WORK)/reset_lane

# Scan shift flush through every chain; the top's lanes shift as the lane's traced chains
check-scan-lane:
	$(call checks_need,$(CHECKS_LANE_ODB),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_LANE_ODB) --work $(CHECKS_WORK)/scan_lane

check-scan-top:
	$(call checks_need,$(CHECKS_TOP_ODB),$@)
	$(call checks_need,$(CHECKS_LANE_ODB),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_TOP_ODB) --lane $(CHECKS_LANE_ODB) --work $(CHECKS_WORK)/scan_top

# The same flush with hclk at each edge of the shift relation, which the
# shift mode's timing of chain 0's hop sets (doc/integration.rst, Scan)
SCAN_HCLK_SKEW_NS ?= 4

check-scan-top-skew:
	$(call checks_need,$(CHECKS_TOP_ODB),$@)
	$(call checks_need,$(CHECKS_LANE_ODB),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_TOP_ODB) --lane $(CHECKS_LANE_ODB) \
	  --hclk-offset-ns $(SCAN_HCLK_SKEW_NS) --work $(CHECKS_WORK)/scan_top_late
	$(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_TOP_ODB) --lane $(CHECKS_LANE_ODB) \
	  --hclk-offset-ns -$(SCAN_HCLK_SKEW_NS) --work $(CHECKS_WORK)/scan_top_early

# SLVT share of each level
check-vt-lane:
	$(call checks_need,$(CHECKS_LANE_ODB),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/vt_mix.py $(CHECKS_LANE_ODB)

check-vt-top:
	$(call checks_need,$(CHECKS_TOP_LATEST),$@)
	$(PYTHON) $(CHECKS_SCRIPTS)/vt_mix.py $(CHECKS_TOP_LATEST)

# Lane utilization and the channels between lanes at the top
check-lane-utilization:
	$(call checks_need,$(CHECKS_LANE_ODB),$@)
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/lane_utilization.py $(CHECKS_LANE_ODB)

check-top-channels:
	$(call checks_need,$(CHECKS_TOP_FLOORPLAN),$@)
	$(CHECKS_ODB_PYTHON) $(CHECKS_SCRIPTS)/top_channels.py $(CHECKS_TOP_FLOORPLAN)

# Bad inputs, each of which its check must fail
CHECKS_FAULT_FIFO := $(CHECKS_WORK)/faults/rop_output_fifo.sv

checks-faults:
	@mkdir -p $(CHECKS_WORK)/faults
	sed -e "s/^      pix_valid <= 1'b0;/      pix_valid <= pix_valid;/" \
	  $(CHECKS_PROJECT)/rtl/rop_output_fifo.sv > $(CHECKS_FAULT_FIFO)
	@if cmp -s $(CHECKS_PROJECT)/rtl/rop_output_fifo.sv $(CHECKS_FAULT_FIFO); then \
	  echo "reset fault: edit matched nothing"; exit 1; \
	fi
	@! $(PYTHON) $(CHECKS_SCRIPTS)/reset_unknowns.py top --work $(CHECKS_WORK)/faults/reset \
	  --replace rtl/rop_output_fifo.sv=$(CHECKS_FAULT_FIFO) || { echo "reset fault: not caught"; exit 1; }
	@! $(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_CASES)/scan_gate_without_test_enable.v \
	  --work $(CHECKS_WORK)/faults/scan || { echo "scan fault: not caught"; exit 1; }
	@! $(PYTHON) $(CHECKS_SCRIPTS)/scan_flush.py $(CHECKS_CASES)/scan_lockup_hop.v --hclk-offset-ns 5.2 \
	  --work $(CHECKS_WORK)/faults/scan_hop || { echo "scan hop fault: not caught"; exit 1; }
	@! $(PYTHON) $(CHECKS_SCRIPTS)/vt_mix.py $(CHECKS_CASES)/slvt_heavy.v || { echo "SLVT fault: not caught"; exit 1; }
	@echo "every fault caught"
