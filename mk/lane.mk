# rop_lane flow, stage by stage, into build/rop_lane
#
# Each target runs one ORFS stage once its inputs or the lane's own scripts
# change, and ORFS keeps every stage's database under LANE_RESULTS. A stage
# can be run again alone with 'make lane-redo-STAGE'.

LANE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LANE_PROJECT)/flow/common/dont_use.mk
include $(LANE_PROJECT)/mk/stamps.mk

LANE_WORK := $(LANE_PROJECT)/build/rop_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/rop_lane/base
LANE_VARS := $(LANE_WORK)/objects/asap7/rop_lane/base/vars.sh
LANE_CORES ?= 6

# ORFS's steps run one at a time even under make -j, which would otherwise
# start several do- goals of one call together
LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(LANE_PROJECT)/flow/rop_lane/config.mk \
            WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES) \
            DONT_USE_CELLS='$(ASAP7_DONT_USE_CELLS)'

LANE_SETTINGS := $(LANE_PROJECT)/flow/rop_lane/config.mk \
                 $(LANE_PROJECT)/flow/common/asap7.mk \
                 $(LANE_PROJECT)/flow/common/dont_use.mk
LANE_RTL := $(LANE_PROJECT)/rtl/rop_pkg.sv \
            $(sort $(wildcard $(LANE_PROJECT)/rtl/rop_lane*.sv)) \
            $(LANE_PROJECT)/flow/common/rop_clock_gate.sv
LANE_SDC := $(LANE_PROJECT)/constraints/rop_lane.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final \
        lane-abstract lane-abstract-early lane-check-floorplan lane-check-slices lane-early lane-clean

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb

# Synthesis, with the netlist's cell count
$(eval $(call stamp_rule,lane_rtl,$(LANE_RTL) $(LANE_SETTINGS)))
$(LANE_RESULTS)/1_2_yosys.v: $(call stamp,lane_rtl)
	$(LANE_ORFS) do-yosys-canonicalize do-yosys
	grep -E 'cells$$|Chip area' $(LANE_WORK)/reports/asap7/rop_lane/base/synth_stat.txt | tail -2

# The stages' constraints come from the database's copy of the SDC
$(eval $(call stamp_rule,lane_sdc,$(LANE_SDC)))
$(LANE_RESULTS)/1_synth.odb: $(LANE_RESULTS)/1_2_yosys.v $(call stamp,lane_sdc)
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) do-1_synth

# Floorplan: outline, pins, scan flops, taps, power grid, datapath slots
$(eval $(call stamp_rule,lane_floorplan,$(LANE_PROJECT)/flow/rop_lane/outline.tcl \
    $(LANE_PROJECT)/flow/rop_lane/pins.tcl $(LANE_PROJECT)/flow/common/scan_swap.tcl \
    $(LANE_PROJECT)/flow/rop_lane/pdn.tcl $(LANE_PROJECT)/flow/rop_lane/slices.tcl))
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(call stamp,lane_floorplan)
	$(LANE_ORFS) do-floorplan

# Placement: global, chains, repair, detailed, then timing repair, whose
# database the clock tree starts from
$(eval $(call stamp_rule,lane_place,$(LANE_PROJECT)/flow/common/scan_stitch.tcl))
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(call stamp,lane_place)
	$(LANE_ORFS) do-place do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb

$(eval $(call stamp_rule,lane_cts,$(LANE_PROJECT)/flow/rop_lane/cts.tcl))
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(call stamp,lane_cts)
	$(LANE_ORFS) do-cts

$(eval $(call stamp_rule,lane_route,$(LANE_PROJECT)/flow/rop_lane/grt.tcl))
$(LANE_RESULTS)/5_3_fillcell.odb: $(LANE_RESULTS)/4_cts.odb $(call stamp,lane_route)
	$(LANE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# The routed lane's threshold-voltage ECO on its extracted parasitics.
# OpenROAD reads a script line by line while it runs, so each ECO runs a
# copy of its script that a later edit can't reach.
LANE_SCRIPTS := $(LANE_WORK)/scripts
$(eval $(call stamp_rule,lane_vt_eco,$(LANE_PROJECT)/flow/rop_lane/vt_eco.tcl $(LANE_PROJECT)/flow/common/vt_swap.tcl))
$(LANE_RESULTS)/5_4_vt_eco.odb: $(LANE_RESULTS)/5_3_fillcell.odb $(call stamp,lane_vt_eco)
	$(LANE_ORFS) vars
	mkdir -p $(LANE_SCRIPTS) && cp $(LANE_PROJECT)/flow/rop_lane/vt_eco.tcl $(LANE_PROJECT)/flow/common/vt_swap.tcl $(LANE_SCRIPTS)/
	set -o pipefail; cd $(FLOW_HOME) && for step in extract swap; do \
	  bash -c ". $(LANE_VARS) && VT_ECO_STEP=$$step VT_ECO_INPUT=5_3_fillcell.odb \
	    VT_ECO_SDC=5_1_grt.sdc VT_ECO_OUTPUT=5_4_vt_eco.odb VT_SWAP_SCRIPT=$(LANE_SCRIPTS)/vt_swap.tcl openroad -no_splash -exit \
	    -threads $(LANE_CORES) $(LANE_SCRIPTS)/vt_eco.tcl" 2>&1 \
	    | tee $(LANE_WORK)/logs/asap7/rop_lane/base/5_4_vt_eco_$$step.log || exit 1; \
	done

# Slew, setup and hold repair on the extracted parasitics, which writes the
# database that the final stage reads
$(eval $(call stamp_rule,lane_eco,$(LANE_PROJECT)/flow/common/timing_eco.tcl $(LANE_PROJECT)/flow/rop_lane/grt.tcl))
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_4_vt_eco.odb $(call stamp,lane_eco)
	$(LANE_ORFS) vars
	mkdir -p $(LANE_SCRIPTS) && cp $(LANE_PROJECT)/flow/common/timing_eco.tcl $(LANE_SCRIPTS)/timing_eco.tcl
	set -o pipefail; cd $(FLOW_HOME) && for step in extract repair; do \
	  bash -c ". $(LANE_VARS) && ECO_STEP=$$step ECO_INPUT=5_4_vt_eco.odb ECO_INPUT_SDC=5_4_vt_eco.sdc \
	    ECO_OUTPUT=5_route.odb ECO_SDC=$(LANE_SDC) openroad -no_splash -exit \
	    -threads $(LANE_CORES) $(LANE_SCRIPTS)/timing_eco.tcl" 2>&1 \
	    | tee $(LANE_WORK)/logs/asap7/rop_lane/base/5_5_eco_$$step.log || exit 1; \
	done

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish do-gds
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb ;

# Abstract: the LEF and one Liberty view a corner, each corner in a session
# of its own, the three side by side

lane-abstract: $(LANE_RESULTS)/rop_lane_slow.lib

LANE_BLOCK_VIEW := $(LANE_PROJECT)/flow/common/block_view.tcl $(LANE_PROJECT)/flow/common/block_view.py
LANE_VIEW_CORES := $(shell echo $$(( ($(LANE_CORES) + 2) / 3 )))

$(LANE_RESULTS)/rop_lane_slow.lib: $(LANE_RESULTS)/6_final.odb $(LANE_PROJECT)/flow/rop_lane/views.tcl $(LANE_BLOCK_VIEW)
	$(LANE_ORFS) vars
	pids=""; for corner in slow typical fast; do \
	  bash -c ". $(LANE_VARS) && LANE_VIEW_CORNER=$$corner BLOCK_VIEW_SCRIPT=$(firstword $(LANE_BLOCK_VIEW)) \
	    openroad -no_splash -exit -threads $(LANE_VIEW_CORES) $(LANE_PROJECT)/flow/rop_lane/views.tcl" \
	    > $(LANE_WORK)/logs/asap7/rop_lane/base/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 2 $(LANE_WORK)/logs/asap7/rop_lane/base/views_*.log; \
	test $$failed -eq 0

# Abstract from the clock-tree database, with parasitics estimated from the
# placement, so that the top can be placed against the lane's timing before
# the lane is routed
LANE_EARLY_VIEWS := $(LANE_WORK)/views_cts
lane-abstract-early: $(LANE_EARLY_VIEWS)/rop_lane.lef

$(LANE_EARLY_VIEWS)/rop_lane.lef: $(LANE_RESULTS)/4_cts.odb $(LANE_PROJECT)/flow/rop_lane/views_early.tcl $(LANE_BLOCK_VIEW)
	$(LANE_ORFS) vars
	mkdir -p $(LANE_EARLY_VIEWS)
	pids=""; for corner in slow typical fast; do \
	  bash -c ". $(LANE_VARS) && LANE_VIEW_CORNER=$$corner LANE_VIEW_DIR=$(LANE_EARLY_VIEWS) \
	    BLOCK_VIEW_SCRIPT=$(firstword $(LANE_BLOCK_VIEW)) \
	    openroad -no_splash -exit -threads $(LANE_VIEW_CORES) $(LANE_PROJECT)/flow/rop_lane/views_early.tcl" \
	    > $(LANE_EARLY_VIEWS)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 2 $(LANE_EARLY_VIEWS)/views_*.log; \
	test $$failed -eq 0

lane-redo-%:
	$(LANE_ORFS) do-$*

# Checks on the placed lane
lane-check-floorplan: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) vars
	bash -c '. $(LANE_VARS) && \
	  LANE_ODB=$(LANE_RESULTS)/3_place.odb openroad -no_splash -exit -threads 1 \
	  -python $(LANE_PROJECT)/scripts/check_lane_floorplan.py'

lane-check-slices: $(LANE_RESULTS)/3_place.odb
	LANE_ODB=$(firstword $(wildcard $(LANE_RESULTS)/6_final.odb) $(LANE_RESULTS)/3_place.odb) \
	  openroad -no_splash -exit -threads 1 $(LANE_PROJECT)/scripts/check_lane_slices.tcl

lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/rop_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff_lane_early

lane-clean:
	rm -rf $(LANE_WORK)
