# Read-back of one level's hand-off views at one corner

set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set level_views $views/$level
if {$level ni {rop_lane rop_top}} {
  error "read_views: VIEWS_LEVEL is $level, not rop_lane or rop_top"
}
if {$corner ni {slow typical fast}} {
  error "read_views: VIEWS_CORNER is $corner, not slow, typical or fast"
}
puts "read_views: $level at the $corner corner from $level_views"

# Platform
# Both threshold flavours that the levels are built with, as set in
# flow/common/asap7.mk; the file names are those of the platform's config.mk.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach library [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                        OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}

# The lane's views, the top's macro
if {$level eq "rop_top"} {
  read_lef $views/rop_lane/rop_lane.lef
  read_liberty $views/rop_lane/rop_lane_$corner.lib
}

# Abstract
read_lef $level_views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "read_views: $level.lef has no macro $level"
}

# Pins and obstructions
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal_pins {}
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    lappend signal_pins $mterm
  }
}
puts [format "LEF %s: %.3f x %.3f um, %d pins (%d signal, %d supply), %d obstructions" $level \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength [$master getMTerms]] [llength $signal_pins] $supply_pins [llength [$master getObstructions]]]
if {![llength $signal_pins]} {
  error "read_views: $level.lef has no signal pins"
}

# Timing view
read_liberty $level_views/${level}_$corner.lib
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {![llength $cell]} {
  error "read_views: ${level}_$corner.lib has no cell $level in a library ${level}_$corner"
}

# Arcs by role
set roles {}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role] [llength [$arc_set timing_arcs]]
  incr arcs [llength [$arc_set timing_arcs]]
}
puts "Liberty ${level}_$corner/$level: [llength [$cell timing_arc_sets]] arc sets, $arcs timing arcs"
dict for {role count} $roles {
  puts [format "  %-22s %6d" $role $count]
}
if {!$arcs} {
  error "read_views: $level has no timing arcs in ${level}_$corner.lib"
}

# Every LEF pin must have its port in the Liberty cell, in the same
# direction, and the reverse. The timing model writes the supply pins as
# inputs, so theirs is left alone.
set lib_directions {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      set bit [$bits next]
      dict set lib_directions [$bit name] [sta::liberty_port_direction $bit]
    }
    $bits finish
  } else {
    dict set lib_directions [$port name] [sta::liberty_port_direction $port]
  }
}
$ports finish
puts "Pins: [llength [$master getMTerms]] in the LEF, [dict size $lib_directions] in the Liberty"

# Pins of one view only
set mismatches {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
  if {![dict exists $lib_directions $name]} {
    lappend mismatches "$name is missing from the Liberty"
  } elseif {$mterm in $signal_pins && [dict get $lib_directions $name] ne $direction} {
    lappend mismatches "$name is $direction in the LEF, [dict get $lib_directions $name] in the Liberty"
  }
  dict unset lib_directions $name
}
foreach name [dict keys $lib_directions] {
  lappend mismatches "$name is missing from the LEF"
}
if {[llength $mismatches]} {
  error "read_views: LEF and Liberty pins differ: [join [lrange $mismatches 0 9] {; }]"
}

# Wrapper with every pin brought out
source [file join [file dirname [file normalize [info script]]] view_wrapper.tcl]
set work [exec mktemp -d -t read_views.XXXXXX]
write_view_wrapper $master ${level}_wrapper $work/${level}_wrapper.v

read_verilog $work/${level}_wrapper.v
file delete -force $work
link_design ${level}_wrapper
if {![llength [get_lib_cells -quiet -of_objects [get_cells block]]]} {
  error "read_views: the wrapper's $level has no Liberty cell"
}
puts "Wrapper: [llength [get_ports *]] ports on one $level"

# Functional constraints
# Read as sign-off reads them: out of sign-off mode the top's SDC names its
# lane instances, which the wrapper doesn't have. The wrapper's clock is
# ideal, so the port budgets count from the clock port's edge.
set ::env(SIGNOFF_MODE) 1
read_sdc $level_views/$level.sdc
report_clock_properties

# Port paths and worst slack
report_checks -path_delay min_max -from [all_inputs -no_clocks]
report_checks -path_delay min_max -to [all_outputs]
if {![llength [find_timing_paths -path_delay max]]} {
  error "read_views: no path through $level is constrained"
}
report_worst_slack -max
report_worst_slack -min

# Final netlist
# Read last: once its module is read, it would stand in for the Liberty cell
# of the wrapper's block.
read_verilog $level_views/6_final.v
link_design $level

# Instances and their Liberty cells
set instances [get_cells *]
set untimed {}
foreach instance $instances {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend untimed [get_full_name $instance]
  }
}
puts "Netlist $level: [llength $instances] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
if {[llength $untimed]} {
  error "read_views: [llength $untimed] instances have no Liberty cell, such as [lrange $untimed 0 4]"
}

# Parasitics and shift constraints of the netlist
# The clock tree's load cells and an unused input drive no net, so some
# drivers are always left without parasitics.
read_spef $level_views/6_final.spef
report_parasitic_annotation
read_sdc $level_views/${level}_shift.sdc
report_clock_properties

puts "read_views: $level $corner PASS"
