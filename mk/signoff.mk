# Sign-off of both levels and the hand-off views
#
# make signoff builds every level from the committed files to GDS, runs the
# sign-off command on the lane and then the top, and runs the project's own
# checks. Each level's run writes build/signoff/NAME, where the top's run
# finds the lane's verdict. make views collects the hand-off views.

SIGNOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_LANE_RESULTS := $(SIGNOFF_PROJECT)/build/rop_lane/results/asap7/rop_lane/base
SIGNOFF_TOP_RESULTS := $(SIGNOFF_PROJECT)/build/rop_top/results/asap7/rop_top/base
VIEWS_DIR := $(SIGNOFF_PROJECT)/build/views

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=
SIGNOFF_LANE_CORES ?= $(SIGNOFF_CORES)
SIGNOFF_TOP_CORES ?= $(SIGNOFF_CORES)

.PHONY: signoff signoff-lane signoff-top signoff-checks signoff-checks-routed signoff-checks-flat \
        views top-abstract

signoff: signoff-lane signoff-top signoff-checks

signoff-lane: lane-final lane-abstract
	$(SIGNOFF) run signoff/rop_lane.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_ARGS) --out build/signoff/rop_lane

signoff-top: top-final signoff-lane
	$(SIGNOFF) run signoff/rop_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_ARGS) --out build/signoff/rop_top

# Every own check runs, and the target fails if any of them failed. Flat
# timing reads the netlists and the parasitics of each corner that sign-off
# wrote, so it waits for both levels' runs.
signoff-checks: signoff-checks-routed signoff-checks-flat

signoff-checks-routed: lane-final top-final
	@failed=""; \
	for check in checks check-slices-instances check-idle-power; do \
	  $(MAKE) -j1 --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi

signoff-checks-flat: signoff-lane signoff-top
	$(MAKE) -j1 --no-print-directory check-flat-timing FLAT_SOURCE=signoff

# Hand-off views of each level: GDS, LEF, Liberty a corner, netlist, SPEF, SDC
views: lane-abstract top-abstract
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/rop_lane $(VIEWS_DIR)/rop_top
	cp $(SIGNOFF_LANE_RESULTS)/6_final.gds $(SIGNOFF_LANE_RESULTS)/6_final.v \
	   $(SIGNOFF_LANE_RESULTS)/6_final.spef $(SIGNOFF_LANE_RESULTS)/6_final.sdc \
	   $(SIGNOFF_LANE_RESULTS)/rop_lane.lef $(SIGNOFF_LANE_RESULTS)/rop_lane_*.lib \
	   $(VIEWS_DIR)/rop_lane/
	cp constraints/rop_lane.sdc constraints/rop_lane_shift.sdc $(VIEWS_DIR)/rop_lane/
	cp $(SIGNOFF_TOP_RESULTS)/6_final.gds $(SIGNOFF_TOP_RESULTS)/6_final.v \
	   $(SIGNOFF_TOP_RESULTS)/6_final.spef $(SIGNOFF_TOP_RESULTS)/6_final.sdc \
	   $(SIGNOFF_TOP_RESULTS)/rop_top.lef $(SIGNOFF_TOP_RESULTS)/rop_top_*.lib \
	   $(VIEWS_DIR)/rop_top/
	cp constraints/rop_top.sdc constraints/rop_top_shift.sdc $(VIEWS_DIR)/rop_top/
	ls -l $(VIEWS_DIR)/rop_lane $(VIEWS_DIR)/rop_top

# The top's abstract, one corner a session and the three side by side,
# beside its final database
top-abstract: top-final lane-abstract
	$(TOP_ORFS) vars
	pids=""; for corner in slow typical fast; do \
	  bash -c ". $(TOP_WORK)/objects/asap7/rop_top/base/vars.sh && TOP_VIEW_CORNER=$$corner \
	    TOP_VIEW_LANE_EARLY=$(TOP_LANE_DIR) TOP_VIEW_LANE_ROUTED=$(SIGNOFF_LANE_RESULTS) \
	    BLOCK_VIEW_SCRIPT=$(SIGNOFF_PROJECT)/flow/common/block_view.tcl \
	    openroad -no_splash -exit -threads $(TOP_CORES) $(SIGNOFF_PROJECT)/scripts/top_views.tcl" \
	    > $(TOP_WORK)/logs/asap7/rop_top/base/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 2 $(TOP_WORK)/logs/asap7/rop_top/base/views_*.log; \
	test $$failed -eq 0
