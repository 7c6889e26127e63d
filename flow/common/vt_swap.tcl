# Setup repair in place by threshold voltage, on extracted parasitics
#
# An LVT cell and its SLVT twin share one layout apart from the implant, so
# a swap keeps every routed wire on its pins. The timing ECO's repair step
# sources this script (ECO_SETUP_SCRIPT) once it has read the extracted
# SPEF and the functional constraints, and before it starts the incremental
# global route, so that the timing here is the extracted timing alone. Each
# round swaps the LVT logic cells of the setup paths at SS that are within
# the margin of failing; flops, clock gates, latches and physical cells keep
# their masters.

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

for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $vt_swap_margin -format full -fields {}
  set report [sta::redirect_string_end]
  set count 0
  foreach cell [vt_path_cells $report] {
    incr count [vt_swap_to_slvt $cell]
  }
  utl::info FLW 185 "VT swap round $round: $count cells to SLVT, worst setup\
    [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {$count == 0} {
    break
  }
}
utl::info FLW 186 "VT swap: [dict size $::vt_swapped] cells to SLVT"
dict for {name master} $::vt_swapped {
  puts "  $name $master -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
