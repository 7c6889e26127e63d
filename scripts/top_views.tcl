# Top abstract: the LEF, and the Liberty view of one corner
# Run once a corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.

source $::env(PLATFORM_TCL)
set corner $::env(TOP_VIEW_CORNER)

# The flow's variables name the lane's clock-tree views; the top's views
# are timed on the routed lane's, as sign-off times the top.
foreach name {SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES} {
  set ::env($name) [string map [list $::env(TOP_VIEW_LANE_EARLY) $::env(TOP_VIEW_LANE_ROUTED)] $::env($name)]
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints as sign-off reads them, with the port budgets counted from the
# clock ports (::clock_tree_built left unset). The SDC's port drivers and
# loads are left out: write_timing_model would add a driver's delay to every
# arc, and the view's tables are indexed by input slew and output load in
# any case.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set ::env(SIGNOFF_MODE) func
source $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load

# Functional views. With scan_mode free, the reset bypass of test mode would
# give hresetn a path to the AHB outputs that no chip mode has, and the
# integrator times shift mode on the netlist with the shift SDC.
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The SDC's on-chip variation goes into the input constraints alone
source $::env(BLOCK_VIEW_SCRIPT)
write_block_view rop_top_$corner $::env(RESULTS_DIR)/rop_top_$corner.lib {0.95 1.05} \
  [list read_spef $::env(RESULTS_DIR)/6_final.spef]
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rop_top.lef
}
