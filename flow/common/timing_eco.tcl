# Timing ECO on a routed level
#
# Sign-off's extraction finds slew and hold misses that the flow's repair
# on global-route parasitics did not see. This stage repairs them on
# extracted parasitics under the functional constraints that sign-off
# reads, moves only new and resized cells, and routes again only the nets
# whose pins changed or moved (at the top, every net from its guides). It
# repairs no setup with the resizer (see the repair below). The lane's
# threshold-voltage ECO and the top's in-place swaps do that instead.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)

# At the top, sign-off reads the routed lane's views and the flow those of
# the lane's clock tree
if {[info exists ::env(ECO_LANE_VIEWS)]} {
  foreach name {SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES LIB_FILES ADDITIONAL_LIBS
                LANE_LIB_SLOW LANE_LIB_FAST LANE_LIB_TYPICAL} {
    if {[info exists ::env($name)]} {
      set ::env($name) [string map [list $::env(ECO_EARLY_VIEWS) $::env(ECO_LANE_VIEWS)] $::env($name)]
    }
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

# The extractor reorders the database's wires, so it runs in a session of
# its own that writes only the SPEF.
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# Functional constraints as sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc summary {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
summary before

# Setup: a level may name a script that repairs setup in place on the
# extracted values, keeping every wire, ahead of the cells' snapshot below,
# so that the nets of the cells it swaps are not routed again
if {$::env(ECO_STEP) eq "repair" && [info exists ::env(ECO_SETUP_SCRIPT)]} {
  source $::env(ECO_SETUP_SCRIPT)
  vt_swap_setup_paths $vt_swap_margin $vt_swap_rounds
  vt_swap_report
  summary "after the in-place setup repair"
}

# Swap round: the routed repair's last setup and slew misses go to the SLVT
# twins of their cells, which keep every wire, so nothing is placed or
# routed again. A swap that takes a cell's hold under the repair's margin
# is undone.
if {$::env(ECO_STEP) eq "swap"} {
  source $::env(ECO_SETUP_SCRIPT)
  set ::vt_swap_spef $spef
  # No wire moves here, so the hold guard needs none of the route's margin.
  set hold_margin 5.0
  vt_swap_setup_paths $vt_swap_margin $vt_swap_rounds $hold_margin
  vt_swap_slew_drivers 15.0 $hold_margin
  vt_swap_report
  summary "after the swaps"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  exit
}

# Cells, places and pins before the repair
set before_master [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_place [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
# The resizer builds its buffer trees from the global routes, so repair
# needs their estimates (without them it falls back to wire-load models and
# then stops with RSZ-0074 on a net whose route no longer reaches its pins).
# The extracted values then replace the estimates on every routed net, and
# a net that the repair changes gets its global-route estimate again. The
# balance round measures the clock arrivals once, on the extracted values
# alone, and edits the clock nets in the database; with the estimates loaded
# it stopped with EST-0104 (inconsistent parasitics state), so it has none.
if {$::env(ECO_STEP) ne "balance"} {
  estimate_parasitics -global_routing
  read_spef $spef
}

# Drivers that repair_design leaves over the slew limit get the next
# stronger buffer or inverter. It left top-14's BUFx2 into a lane 190 um
# away at 322 ps.
proc eco_upsize_slew_drivers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst findITerm $pin] isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\S+)$} $master -> kind size vt]} {
      continue
    }
    foreach stronger {4f 6f 8 12f 16f} {
      set twin ${kind}x${stronger}_ASAP7_75t_$vt
      if {[scan $stronger %d] > $size && [[ord::get_db] findMaster $twin] ne "NULL"} {
        replace_cell $name $twin
        utl::info FLW 189 "ECO: $name $master to $twin for slew"
        break
      }
    }
  }
}

# Buffers on setup paths within the margin get BUFx12f. At the top, the
# placer's BUFx3 repeaters on the lanes' pixel outputs left the collect
# registers 6 to 21 ps short after the in-place swaps and a new route, and
# BUFx12f took that path to +81.6 ps on top-15's final database.
proc eco_upsize_setup_buffers {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -format full -fields {}
  set report [sta::redirect_string_end]
  set cells [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/\S+\s+\(BUFx(\d+)[a-z]*_ASAP7_75t_(\S+)\)} $line -> cell size vt]
        && $size < 12} {
      dict set cells $cell BUFx12f_ASAP7_75t_$vt
    }
  }
  dict for {cell twin} $cells {
    replace_cell $cell $twin
  }
  utl::info FLW 190 "ECO: [dict size $cells] buffers on setup paths to BUFx12f, worst setup\
    [sta::format_time [sta::worst_slack_cmd max] 1] ps"
}

if {$::env(ECO_STEP) eq "balance"} {
  # At the top, a round of its own balances the clock tree on the extracted
  # wires, its gated branches against each other and the lanes against the
  # top, so that the repair round times the new tree on its own extraction.
  foreach script $::env(ECO_CLOCK_SCRIPTS) {
    source $script
  }
  balance_routed_clock [dict create slow [lane_tree_middle $::env(LANE_LIB_SLOW)] \
    fast [lane_tree_middle $::env(LANE_LIB_FAST)]]
} else {
  # Slew and capacitance first, then hold at every corner. There is no
  # setup repair here: each move that setup repair tries, even one that it
  # takes back, leaves the nets it touched on global-route estimates in
  # place of their extracted values, so the repair chases its own
  # estimates. On the trial block of the record, its full move set stopped
  # the run (RSZ-0074, GRT-0013, GRT-0228, a crash), and the sets that ran
  # made the extracted setup slack of the rerouted block 2 to 3 ps worse.
  repair_design -slew_margin 10 -verbose
  eco_upsize_slew_drivers
  if {[info exists ::env(ECO_UPSIZE_MARGIN)]} {
    eco_upsize_setup_buffers $::env(ECO_UPSIZE_MARGIN)
  }
  set hold_margin 5
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalise only the new and resized cells. A new cell that abuts a flop
# can leave one of its pins without an access point (DRT-1231), so these
# cells keep a site free on either side.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed $name
  }
}
# get_cells misses names with escaped brackets (the lane gates), so the
# cells are looked up one by one
set_placement_padding -instances [lmap name $placed {sta::find_instance $name}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed, moved or were resized lose their wires
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]
      || [dict get $before_place $name] ne [$inst getLocation]} {
    dict set changed_insts $name 1
  }
}
# The router can find no access point on a pin beside a new or moved cell
# (DRT-1231), so the cells that abut a change count as changed too. The
# lanes never count as changed.
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach name [dict keys $changed_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {$full_route || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / $bin_size}]
  set y [expr {[$box yMin] / $bin_size}]
  foreach key [list [expr {$x - 1}],[expr {$y - 1}] $x,[expr {$y - 1}] [expr {$x + 1}],[expr {$y - 1}] \
                    [expr {$x - 1}],$y $x,$y [expr {$x + 1}],$y \
                    [expr {$x - 1}],[expr {$y + 1}] $x,[expr {$y + 1}] [expr {$x + 1}],[expr {$y + 1}]] {
    if {![dict exists $bins $key]} {
      continue
    }
    foreach other [dict get $bins $key] {
      lassign $other x_min y_min x_max y_max
      if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
        dict set changed_insts [$inst getName] 1
      }
    }
  }
}

set rerouted 0
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  set wire [$net getWire]
  if {($dirty || $full_route) && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } elseif {$wire ne "NULL"} {
    lappend kept $net
  }
  incr rerouted $dirty
}
utl::info FLW 181 "ECO: [dict size $changed_insts] cells new, resized, moved or beside those, $rerouted nets to route again"

# Detailed routing still passes over the whole die however few nets lost
# their wires, so a round that changes nothing keeps its input.
if {$rerouted == 0 && [dict size $changed_insts] == 0} {
  utl::info FLW 182 "ECO: nothing to change, the input database is kept"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
  exit
}

# At the top, a route that kept wires stopped on DRT-1231 in its third pass
# on scan pins that no change had touched, also once global routing had
# ended (which leaves the wires of unchanged nets in place). So every wire
# there is destroyed above and every net is routed again from its guides,
# as in the route step, with the router's own pin access.
set pin_access_args {}
if {$full_route} {
  set kept {}
  utl::info FLW 188 "ECO: every net is routed again from its guides"
} else {
  pin_access
  set pin_access_args -no_pin_access
}

# Guides of the changed nets. The kept wires stay off their nets while the
# incremental global route ends, and the router leaves nets with wires alone.
proc eco_route {kept pin_access_args} {
  set held {}
  foreach net $kept {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held $wire $net
    }
  }
  global_route -end_incremental
  foreach {wire net} $held {
    $wire attach $net
  }
  file delete -force $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco_drc.rpt
  detailed_route {*}$pin_access_args \
    -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco_drc.rpt -verbose 1
}

# A route that stops on a pin without an access point (DRT-1231) stops the
# round, and so does one that leaves any violation. Routing every net again
# in the same session after such a stop stalled at 1,076 violations.
set drc_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_eco_drc.rpt
eco_route $kept $pin_access_args
if {![file exists $drc_report]} {
  utl::error FLW 187 "ECO: the router wrote no violation report ($drc_report)"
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
  utl::error FLW 184 "ECO: $violations routing violations left, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing on the repair's own estimates of the rerouted nets
summary after

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
