# rop_top flow, stage by stage, into build/rop_top
#
# Each target runs its ORFS stage again once its inputs or the top's own
# scripts change, and ORFS keeps every stage's database under TOP_RESULTS.
# One stage alone: make top-redo-STAGE (an ORFS do- step, such as 3_3_place_gp).

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_PROJECT)/flow/common/dont_use.mk
include $(TOP_PROJECT)/mk/stamps.mk

TOP_WORK := $(TOP_PROJECT)/build/rop_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rop_top/base
TOP_FLOW := $(TOP_PROJECT)/flow/rop_top
TOP_CORES ?= 3

# The ECO rounds and the final stage run once the lane's flow is done, so
# they can take the lane's cores too
TOP_LATE_CORES ?= $(TOP_CORES)

# A trial in another folder (TOP_WORK=...) keeps stamps of its own
TOP_STAMP := $(if $(filter $(TOP_PROJECT)/build/rop_top,$(TOP_WORK)),top,top_$(notdir $(TOP_WORK)))

# Settings to try without editing the configuration: TOP_ORFS_ARGS='PLACE_DENSITY=0.6'
TOP_ORFS_ARGS ?=

# Lane views: the top is built on the lane's clock-tree views, which need
# only the lane's placement and clock tree, so that the lane's routing and
# the top's flow run side by side; sign-off reads the routed lane's views.
# The lane's pins and outline are fixed by its floorplan, so both LEFs
# match. TOP_LANE_VIEWS=placeholder builds on a placeholder of the planned
# size instead (continuous integration, which doesn't build the lane's tree).
TOP_LANE_VIEWS ?= early
LANE_EARLY_VIEWS ?= $(TOP_PROJECT)/build/rop_lane/views_cts
ifeq ($(TOP_LANE_VIEWS),placeholder)
TOP_LANE_DIR := $(TOP_WORK)/lane_placeholder
else
TOP_LANE_DIR := $(LANE_EARLY_VIEWS)
$(LANE_EARLY_VIEWS)/rop_lane_slow.lib $(LANE_EARLY_VIEWS)/rop_lane_fast.lib \
$(LANE_EARLY_VIEWS)/rop_lane_typical.lib: $(LANE_EARLY_VIEWS)/rop_lane.lef
endif
TOP_LANE_FILES := $(TOP_LANE_DIR)/rop_lane.lef $(TOP_LANE_DIR)/rop_lane_slow.lib \
                  $(TOP_LANE_DIR)/rop_lane_fast.lib $(TOP_LANE_DIR)/rop_lane_typical.lib
LANE_GDS ?= $(TOP_PROJECT)/build/rop_lane/results/asap7/rop_lane/base/6_final.gds

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
           WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS='$(ASAP7_DONT_USE_CELLS)' \
           LANE_LEF=$(TOP_LANE_DIR)/rop_lane.lef \
           LANE_LIB_SLOW=$(TOP_LANE_DIR)/rop_lane_slow.lib \
           LANE_LIB_FAST=$(TOP_LANE_DIR)/rop_lane_fast.lib \
           LANE_LIB_TYPICAL=$(TOP_LANE_DIR)/rop_lane_typical.lib \
           LANE_GDS=$(LANE_GDS) \
           $(TOP_ORFS_ARGS)

TOP_SETTINGS := $(TOP_FLOW)/config.mk $(TOP_PROJECT)/flow/common/asap7.mk \
                $(TOP_PROJECT)/flow/common/dont_use.mk
TOP_RTL := $(filter-out %/rop_clock_gate.sv,$(wildcard $(TOP_PROJECT)/rtl/*.sv)) \
           $(TOP_PROJECT)/flow/common/rop_clock_gate.sv
TOP_SDC := $(TOP_PROJECT)/constraints/rop_top.sdc

.PHONY: top-synth top-floorplan top-place top-placed top-cts top-grt top-route top-final \
        top-timing top-pictures top-bumps top-early top-early-ci top-clean

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_5_place_dp.odb
top-placed: $(TOP_RESULTS)/3_6_place_repair_timing.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_WORK)/lane_placeholder/%: $(TOP_FLOW)/lane_placeholder.py
	python3 $(TOP_FLOW)/lane_placeholder.py $(TOP_WORK)/lane_placeholder

# Synthesis, with the lanes as black boxes, and the netlist's cell count
$(eval $(call stamp_rule,$(TOP_STAMP)_rtl,$(TOP_RTL) $(TOP_SETTINGS) $(TOP_LANE_FILES)))
$(call stamp,$(TOP_STAMP)_rtl): $(TOP_LANE_FILES)
$(TOP_RESULTS)/1_2_yosys.v: $(call stamp,$(TOP_STAMP)_rtl)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	grep -E 'cells$$|Chip area' $(TOP_WORK)/reports/asap7/rop_top/base/synth_stat.txt | tail -2

# The stages' constraints come from the database's copy of the SDC
$(eval $(call stamp_rule,$(TOP_STAMP)_sdc,$(TOP_SDC)))
$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(call stamp,$(TOP_STAMP)_sdc)
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

# Floorplan: outline, scan flops, lanes, pins, taps, power grid
$(eval $(call stamp_rule,$(TOP_STAMP)_floorplan,$(TOP_FLOW)/outline.tcl $(TOP_FLOW)/macro_place.tcl \
    $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/check_grid.tcl \
    $(TOP_PROJECT)/flow/common/scan_swap.tcl))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call stamp,$(TOP_STAMP)_floorplan)
	$(TOP_ORFS) do-floorplan

# Placement: timing-driven global placement, chains, repair, detailed
$(eval $(call stamp_rule,$(TOP_STAMP)_place,$(TOP_FLOW)/fifo_anchor.tcl $(TOP_FLOW)/scan_stitch.tcl))
$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,$(TOP_STAMP)_place)
	$(TOP_ORFS) do-place

# Setup repair on the legal placement, whose database the clock tree
# starts from
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_5_place_dp.odb
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $@ $(TOP_RESULTS)/3_place.odb

# Clock tree: the top's tree with the lane gates held off, the lanes'
# branch, the delay that balances the two, then repair
$(eval $(call stamp_rule,$(TOP_STAMP)_cts,$(TOP_FLOW)/lane_gates.tcl $(TOP_FLOW)/lane_clock.tcl \
    $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/cts.tcl))
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(call stamp,$(TOP_STAMP)_cts)
	$(TOP_ORFS) do-cts

# Global route with repair, then detailed route and filler cells
$(eval $(call stamp_rule,$(TOP_STAMP)_grt,$(TOP_FLOW)/grt.tcl))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,$(TOP_STAMP)_grt)
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# Timing ECO on the extracted parasitics and the routed lane's views, which
# writes the database that the final stage reads: a round that balances the
# clock tree, a round of repair on a new extraction (threshold-voltage
# swaps in place on the setup paths, then slew and hold), and a round of
# swaps alone on the routed repair. Each round is a target of its own. They
# run copies of their scripts, which a later edit can't reach while OpenROAD
# reads them.
TOP_LANE_ROUTED := $(TOP_PROJECT)/build/rop_lane/results/asap7/rop_lane/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rop_top/base
$(eval $(call stamp_rule,$(TOP_STAMP)_eco,$(TOP_PROJECT)/flow/common/timing_eco.tcl $(TOP_FLOW)/grt.tcl \
    $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_PROJECT)/flow/common/vt_swap.tcl \
    $(TOP_LANE_ROUTED)/rop_lane_slow.lib $(TOP_LANE_ROUTED)/rop_lane_fast.lib))
$(call stamp,$(TOP_STAMP)_eco): $(TOP_LANE_ROUTED)/rop_lane_slow.lib

# Rounds as step:input:input-sdc:output. Sign-off read hold 2.8 ps short
# at FF after the repair's 5 ps margin (top-sign-14) and 2.1 ps short after
# 10 ps (top15-timing), on other endpoints each time, since the round's
# route from the guides moves the clock wires too. The top repairs hold to
# 15 ps.
top_eco_rounds = set -o pipefail; cd $(FLOW_HOME) && for round in $(1); do \
	  IFS=: read step input sdc output <<< "$$round"; \
	  bash -c ". $(TOP_VARS) && ECO_STEP=$$step ECO_INPUT=$$input.odb ECO_INPUT_SDC=$$sdc.sdc \
	    ECO_OUTPUT=$$output.odb ECO_SDC=$(TOP_SDC) ECO_EARLY_VIEWS=$(TOP_LANE_DIR) \
	    ECO_LANE_VIEWS=$(TOP_LANE_ROUTED) \
	    ECO_CLOCK_SCRIPTS='$(TOP_WORK)/scripts/clock_balance.tcl $(TOP_WORK)/scripts/eco_clock.tcl' \
	    ECO_SETUP_SCRIPT=$(TOP_WORK)/scripts/vt_swap.tcl ECO_FULL_ROUTE=1 ECO_HOLD_MARGIN=15 ECO_UPSIZE_MARGIN=12 \
	    openroad -no_splash -exit -threads $(TOP_LATE_CORES) $(TOP_WORK)/scripts/timing_eco.tcl" 2>&1 \
	    | tee $(TOP_LOGS)/5_4_eco_$${step}_$$output.log || exit 1; \
	done
top_eco_scripts = mkdir -p $(TOP_WORK)/scripts && cp $(TOP_PROJECT)/flow/common/timing_eco.tcl \
	  $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/eco_clock.tcl $(TOP_PROJECT)/flow/common/vt_swap.tcl \
	  $(TOP_WORK)/scripts/

$(TOP_RESULTS)/5_4_balanced.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call stamp,$(TOP_STAMP)_eco)
	$(TOP_ORFS) vars
	$(top_eco_scripts)
	$(call top_eco_rounds,extract:5_3_fillcell:5_1_grt:5_4_balanced balance:5_3_fillcell:5_1_grt:5_4_balanced)

$(TOP_RESULTS)/5_4_repaired.odb: $(TOP_RESULTS)/5_4_balanced.odb $(call stamp,$(TOP_STAMP)_eco)
	$(TOP_ORFS) vars
	$(top_eco_scripts)
	$(call top_eco_rounds,extract:5_4_balanced:5_4_balanced:5_4_repaired repair:5_4_balanced:5_4_balanced:5_4_repaired)

# The swap round changes masters in place on the routed repair and routes
# nothing. top-16's repair round left setup 8.7 ps short on three inputs
# behind their hold buffers and one driver 1.3 ps over the slew limit.
$(TOP_RESULTS)/5_4_swapped.odb: $(TOP_RESULTS)/5_4_repaired.odb $(call stamp,$(TOP_STAMP)_eco)
	$(TOP_ORFS) vars
	$(top_eco_scripts)
	$(call top_eco_rounds,extract:5_4_repaired:5_4_repaired:5_4_swapped swap:5_4_repaired:5_4_repaired:5_4_swapped)

# The trim round takes hold buffers off paths that still miss setup where
# their hold allows, and routes again only if it took one off. top-25's
# swap round left three bank inputs 6.7 ps short behind four hold buffers
# each, with 136 ps of hold at FF.
$(eval $(call stamp_rule,$(TOP_STAMP)_trim,$(TOP_FLOW)/eco_trim.tcl))
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_4_swapped.odb $(call stamp,$(TOP_STAMP)_trim)
	$(TOP_ORFS) vars
	$(top_eco_scripts)
	cp $(TOP_FLOW)/eco_trim.tcl $(TOP_WORK)/scripts/
	$(call top_eco_rounds,extract:5_4_swapped:5_4_swapped:5_route)
	set -o pipefail; cd $(FLOW_HOME) && bash -c ". $(TOP_VARS) && ECO_INPUT=5_4_swapped.odb \
	  ECO_INPUT_SDC=5_4_swapped.sdc ECO_OUTPUT=5_route.odb ECO_SDC=$(TOP_SDC) ECO_EARLY_VIEWS=$(TOP_LANE_DIR) \
	  ECO_LANE_VIEWS=$(TOP_LANE_ROUTED) ECO_HOLD_MARGIN=15 \
	  openroad -no_splash -exit -threads $(TOP_LATE_CORES) $(TOP_WORK)/scripts/eco_trim.tcl" 2>&1 \
	  | tee $(TOP_LOGS)/5_4_eco_trim_5_route.log

# Final: metal fill, the final report with extracted parasitics, and
# the GDS merged with the lane's
$(eval $(call stamp_rule,$(TOP_STAMP)_final,$(TOP_FLOW)/layer_rc.tcl $(LANE_GDS)))
$(call stamp,$(TOP_STAMP)_final): $(LANE_GDS)
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(call stamp,$(TOP_STAMP)_final)
	$(TOP_ORFS) NUM_CORES=$(TOP_LATE_CORES) do-finish do-gds

top-redo-%:
	$(TOP_ORFS) do-$*

# Setup at the slow corner and hold at the fast corner of the latest stage,
# with the final SPEF once there is one: make top-timing [TOP_STAGE=4_cts]
TOP_VARS := $(TOP_WORK)/objects/asap7/rop_top/base/vars.sh
TOP_REPORTS := $(TOP_WORK)/reports/asap7/rop_top/base
TOP_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/, \
             3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))))
top-timing:
	$(TOP_ORFS) vars
	bash -c '. $(TOP_VARS) && TIMING_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb \
	  $(if $(filter 6_final,$(TOP_STAGE)),TIMING_SPEF=$(TOP_RESULTS)/6_final.spef) \
	  openroad -no_splash -exit -threads $(TOP_CORES) $(TOP_FLOW)/corner_timing.tcl' \
	  | tee $(TOP_REPORTS)/corner_timing_$(TOP_STAGE).txt

# Pictures of the routed top and of its global-route congestion
TOP_PICTURES := $(TOP_PROJECT)/build/top_pictures
top-pictures: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_PICTURES)
	openroad -python -exit -no_splash $(TOP_PROJECT)/scripts/layout_boxes.py \
	  $(TOP_RESULTS)/6_final.odb $(TOP_PICTURES)/rop_top_boxes.tsv
	klayout -zz -r $(TOP_PROJECT)/scripts/layout_picture.py -rd boxes=$(TOP_PICTURES)/rop_top_boxes.tsv \
	  -rd out=$(TOP_PICTURES)/rop_top_routed.png
	openroad -python -exit -no_splash $(TOP_FLOW)/congestion_map.py $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_RESULTS)/route.guide $(TOP_PICTURES)/rop_top_congestion.csv
	klayout -zz -r $(TOP_FLOW)/congestion_picture.py -rd heatmap=$(TOP_PICTURES)/rop_top_congestion.csv \
	  -rd boxes=$(TOP_PICTURES)/rop_top_boxes.tsv -rd out=$(TOP_PICTURES)/rop_top_congestion.png

# Bump array as power sources for the static drop, for sign-off to include
TOP_POWER_SOURCES ?= $(TOP_PROJECT)/signoff/rop_top.power.toml
top-bumps: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PROJECT)/scripts/bump_sources.py
	openroad -python -exit $(TOP_PROJECT)/scripts/bump_sources.py \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_POWER_SOURCES)

# Early sign-off, with the lane views that the flow used. CI doesn't place
# the top, so there it runs on the netlist.
top-early-ci: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/rop_top.toml -j $(TOP_CORES) -D lane_views=$(TOP_LANE_DIR) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_top_early

top-early: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	signoff run signoff/rop_top.toml -j $(TOP_CORES) -D lane_views=$(TOP_LANE_DIR) \
	  --early $< --out build/signoff_top_early

top-clean:
	rm -rf $(TOP_WORK)
