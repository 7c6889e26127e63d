# Setup repair in place by threshold voltage, on extracted parasitics
#
# An LVT cell and its SLVT twin share one layout apart from the implant, so
# a swap keeps every routed wire on its pins. The lane's threshold-voltage
# ECO sources this script (VT_SWAP_SCRIPT) on its routed database. The
# top's timing ECO sources it (ECO_SETUP_SCRIPT) once it has read the
# extracted SPEF and the functional constraints: the repair round before
# its incremental global route, so that the timing here is the extracted
# timing alone, and the swap round on the routed repair. Each pass swaps
# the LVT logic cells of the setup paths at SS that are within the margin
# of failing; flops, clock gates, latches and physical cells keep their
# masters.

# Every net at the top is routed again after the swaps. top-14's repair
# round swapped to +3.4 ps on its extraction, and sign-off read -6.1 ps on
# the rerouted px path, so the swaps leave more room than that.
set vt_swap_margin 12.0
set vt_swap_rounds 6

proc vt_pin_shapes {mterm} {
  lsort [lmap mpin [$mterm getMPins] {
    lmap box [$mpin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }]
}

# The SLVT twin of an LVT master, only where both have one outline and one
# set of pin shapes
proc vt_same_layout {master twin} {
  if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL" || [vt_pin_shapes $mterm] ne [vt_pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

set ::vt_swapped [dict create]
proc vt_swap_to_slvt {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $::vt_swapped $name]} {
    return 0
  }
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master_name]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master_name]} {
    return 0
  }
  set twin_name [regsub {_L$} $master_name _SL]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || ![vt_same_layout [$inst getMaster] $twin]} {
    return 0
  }
  replace_cell $name $twin_name
  dict set ::vt_swapped $name $master_name
  return 1
}

# Cells of a timing report's data paths
proc vt_path_cells {report} {
  set cells {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/\S+\s+\(} $line -> cell]} {
      lappend cells $cell
    }
  }
  return [lsort -unique $cells]
}

# Worst hold slack at a cell's outputs in ps, or nothing when unconstrained
proc vt_hold_slack {name} {
  set worst {}
  set pins [[sta::find_instance $name] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  $pins finish
  return $worst
}

# Swaps of the given cells. A swap drops the extracted parasitics of the
# cell's nets for the resizer's estimates, which read the scan-mode tree of
# top-16 at 1.7 ns of slew, so where the session names its SPEF
# (vt_swap_spef) that is read again. With a hold margin, a swap that leaves
# a cell's outputs under it is then undone.
proc vt_swap_cells {cells {hold_margin ""}} {
  set swapped {}
  foreach cell $cells {
    if {[vt_swap_to_slvt $cell]} {
      lappend swapped $cell
    }
  }
  if {![llength $swapped]} {
    return 0
  }
  vt_read_spef_again
  if {$hold_margin eq ""} {
    return [llength $swapped]
  }
  set undone 0
  foreach cell $swapped {
    set hold [vt_hold_slack $cell]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell $cell [dict get $::vt_swapped $cell]
      dict unset ::vt_swapped $cell
      dict set ::vt_swapped_back $cell $hold
      incr undone
    }
  }
  if {$undone} {
    vt_read_spef_again
  }
  return [expr {[llength $swapped] - $undone}]
}

proc vt_read_spef_again {} {
  if {[info exists ::vt_swap_spef]} {
    read_spef $::vt_swap_spef
  }
}
set ::vt_swapped_back [dict create]

proc vt_swap_setup_paths {margin rounds {hold_margin ""}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -format full -fields {}
    set report [sta::redirect_string_end]
    set count [vt_swap_cells [vt_path_cells $report] $hold_margin]
    utl::info FLW 185 "VT swap round $round: $count cells to SLVT, worst setup\
      [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    if {$count == 0} {
      break
    }
  }
}

# Drivers within the margin of the library's slew limit (320 ps)
proc vt_swap_slew_drivers {margin hold_margin} {
  set_max_transition [expr {320.0 - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] isOutputSignal]} {
      lappend drivers $name
    }
  }
  set count [vt_swap_cells [lsort -unique $drivers] $hold_margin]
  utl::info FLW 199 "VT swap: $count of [llength [lsort -unique $drivers]] drivers within\
    $margin ps of the slew limit to SLVT"
}

proc vt_swap_report {} {
  utl::info FLW 186 "VT swap: [dict size $::vt_swapped] cells to SLVT,\
    [dict size $::vt_swapped_back] taken back for hold"
  dict for {name master} $::vt_swapped {
    puts "  $name $master -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  dict for {name hold} $::vt_swapped_back {
    puts "  $name kept, hold [format %.1f $hold] ps as SLVT"
  }
}
