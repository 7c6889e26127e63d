# Lane abstract: the LEF, and the Liberty view of one corner
# Run once a corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
#
# The views carry no on-chip variation of their own, because the top
# derates the lane's arcs like any cell's.

source $::env(PLATFORM_TCL)
set corner $::env(LANE_VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints of the built tree, with no drivers on the ports
set ::clock_tree_built 1
set ::lane_views 1
source $::env(LANE_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

source $::env(BLOCK_VIEW_SCRIPT)
write_block_view rop_lane_$corner $::env(RESULTS_DIR)/rop_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rop_lane.lef
