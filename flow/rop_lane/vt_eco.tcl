# Threshold-voltage ECO on the routed lane
#
# Sign-off's extraction of lane-2 found the long operation decode nets slower
# than the flow's global-route estimate, so setup missed at SS and their far
# sinks broke the slew limit. An LVT cell and its SLVT twin share one
# layout apart from the implant, so this stage swaps cells on the failing
# paths and the slow nets' drivers to SLVT in place, on the extracted
# parasitics, and keeps every wire. The timing ECO after it adds the cells
# that a swap can't replace.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VT_ECO_INPUT) $::env(VT_ECO_SDC)
set_propagated_clock [all_clocks]

# The extractor reorders the database's wires and drops the router's patch
# shapes on the way, so it runs in a session of its own that writes only
# the SPEF, and the swaps start from the routed database again.
set spef $::env(RESULTS_DIR)/5_4_vt_eco.spef
if {$::env(VT_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

proc summary {label} {
  puts "VT ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}
summary before

# Swap procedures, shared with the top's ECO rounds
source $::env(VT_SWAP_SCRIPT)

# Setup: each round swaps the cells of the failing paths at SS
vt_swap_setup_paths 3.0 6

# Slew: the drivers of the nets with pins over the limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set count 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-} $line -> cell]} {
    set pin [get_pins [lindex [regexp -inline {^\S+} $line] 0]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      incr count [vt_swap_to_slvt [get_full_name [get_cells -of_objects $driver]]]
    }
  }
}
puts "VT ECO slew: $count drivers to SLVT"

summary after
vt_swap_report

orfs_write_db $::env(RESULTS_DIR)/$::env(VT_ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(VT_ECO_OUTPUT)].sdc
