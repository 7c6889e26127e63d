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
estimate_parasitics -placement

# The SDC's on-chip variation goes into the input constraints alone
file mkdir $out
source $::env(BLOCK_VIEW_SCRIPT)
write_block_view rop_lane_$corner $out/rop_lane_$corner.lib {0.95 1.05} {estimate_parasitics -placement}
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rop_lane.lef
}
