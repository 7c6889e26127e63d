# Lane abstract: the LEF, and the Liberty view of one corner
# Run once a corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.

source $::env(PLATFORM_TCL)
set corner $::env(LANE_VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints with no drivers and no loads on the ports, and the port
# budgets counted from the clock port (::clock_tree_built left unset)
set ::lane_views 1
rename set_load sdc_set_load
proc set_load {args} {}
source $::env(LANE_SDC)
rename set_load {}
rename sdc_set_load set_load
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SDC's on-chip variation goes into the input constraints alone
source $::env(BLOCK_VIEW_SCRIPT)
write_block_view rop_lane_$corner $::env(RESULTS_DIR)/rop_lane_$corner.lib {0.95 1.05} \
  [list read_spef $::env(RESULTS_DIR)/6_final.spef]
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rop_lane.lef
