# Lane abstract from the clock-tree database, so that the top can be placed
# against real lane timing before the lane is routed. Parasitics are
# estimated from the placement, so these views are estimates and the routed
# lane's views replace them. One corner a session, as for the final views.

source $::env(PLATFORM_TCL)
set corner $::env(LANE_VIEW_CORNER)
set out $::env(LANE_VIEW_DIR)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)

# Constraints of the built tree, with no drivers on the ports
set ::clock_tree_built 1
set ::lane_views 1
source $::env(LANE_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

file mkdir $out
source $::env(BLOCK_VIEW_SCRIPT)
write_block_view rop_lane_$corner $out/rop_lane_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rop_lane.lef
}
