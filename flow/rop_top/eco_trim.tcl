# Last setup misses of the routed top
#
# The repair rounds put hold buffers on a path for every corner and mode
# that they saw at the time, and a later round can leave such a path short
# of setup at SS while its hold has long recovered. Here each hold buffer
# on a path that misses setup comes out where the hold slack through it,
# less its own delay at FF, keeps the repair's margin. Every net is then
# routed again from its guides, as in the other rounds (timing_eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)

# Routed lane views, as sign-off reads them
foreach name {SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES LIB_FILES ADDITIONAL_LIBS
              LANE_LIB_SLOW LANE_LIB_FAST LANE_LIB_TYPICAL} {
  if {[info exists ::env($name)]} {
    set ::env($name) [string map [list $::env(ECO_EARLY_VIEWS) $::env(ECO_LANE_VIEWS)] $::env($name)]
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

proc summary {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
summary before

# Hold buffers on each missing path, the slowest at SS first
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15.0}]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {^hold\d+$} $name]} {
        lappend buffers $name [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  lappend paths [get_full_name [get_property $path endpoint]] [lsort -stride 2 -index 1 -real -decreasing $buffers]
}
utl::info FLW 210 "ECO trim: [expr {[llength $paths] / 2}] endpoints miss setup"

# One buffer a path comes out, the slowest whose paths keep the hold margin
# without its delay at FF. The slack through a pin counts every corner, so
# the delay taken off is the larger of its two edges at the fast corner.
set chosen {}
foreach {endpoint buffers} $paths {
  set taken ""
  foreach {name delay} $buffers {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set hold [get_property $output slack_min]
    set fast_delay 0.0
    foreach edge {rise fall} {
      set fast_delay [expr {max($fast_delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    if {$hold - $fast_delay >= $hold_margin} {
      set taken $name
      break
    }
  }
  if {$taken eq ""} {
    utl::info FLW 211 "ECO trim: $endpoint keeps its [expr {[llength $buffers] / 2}] hold buffers"
    continue
  }
  if {[lsearch -exact $chosen $taken] < 0} {
    lappend chosen $taken
  }
  utl::info FLW 212 [format "ECO trim: %s out for %s, %.1f ps at SS, hold %.1f ps through it, %.1f ps at FF" \
    $taken $endpoint $delay $hold $fast_delay]
}
utl::info FLW 213 "ECO trim: [llength $chosen] hold buffers out"

if {[llength $chosen] == 0} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  exit
}

# The loads of each buffer move to its input net. Every net is then routed
# again from its guides, since at the top a route that kept wires stopped
# on pins without access points (timing_eco.tcl).
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach name $chosen {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
summary "after, on the wires of the nets before the change"

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  utl::error FLW 214 "ECO trim: the router wrote no violation report ($drc_report)"
}
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
if {$violations > 0} {
  utl::error FLW 215 "ECO trim: $violations routing violations left, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
