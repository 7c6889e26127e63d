# Port timing of one level at one corner, from its Liberty view or from its
# routed netlist and SPEF, as lines that scripts/view_arcs.py compares
#
# Both sources are timed alike: the functional SDC in sign-off mode with no
# port drivers and no output loads, propagated clocks with no source latency
# and no uncertainty, at a 0 ps and a 50 ps edge at each clock port. Inputs
# are timed with the SDC's on-chip variation, which the views' constraints
# carry, and outputs at 2 fF and 10 fF with none, since a top derates the
# arcs themselves.
# The view is read in OpenROAD, which builds its wrapper from the LEF. The
# netlist is read in OpenSTA, since OpenROAD flattens a linked hierarchy and
# leaves no lane instance for read_spef -path. The top's netlist links the
# lanes' netlists and reads their SPEF once a lane.
#
#   ARC setup|hold_rise|fall_SLEW_clockEDGE INPUT PS   constraint against the
#                               input's clock at that input and clock transition
#   ARC max|min_rise|fall_clockEDGE_LOAD OUTPUT PS     arrival after the clock
#                               edge at that clock transition and output load

set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set source $::env(ARCS_SOURCE)
if {$level ni {rop_lane rop_top}} { error "view_arcs: VIEWS_LEVEL is $level, not rop_lane or rop_top" }
if {$corner ni {slow typical fast}} { error "view_arcs: VIEWS_CORNER is $corner, not slow, typical or fast" }
if {$source ni {view netlist}} { error "view_arcs: ARCS_SOURCE is $source, not view or netlist" }

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
  foreach library [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                        OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}

# Design
if {$source eq "view"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $views/rop_lane/rop_lane.lef
  if {$level eq "rop_top"} {
    read_lef $views/rop_top/rop_top.lef
    read_liberty $views/rop_lane/rop_lane_$corner.lib
  }
  read_liberty $views/$level/${level}_$corner.lib
  source [file join [file dirname [file normalize [info script]]] view_wrapper.tcl]
  set work [exec mktemp -d -t view_arcs.XXXXXX]
  write_view_wrapper [[ord::get_db] findMaster $level] ${level}_wrapper $work/wrapper.v
  read_verilog $work/wrapper.v
  file delete -force $work
  link_design ${level}_wrapper
} else {
  if {$level eq "rop_top"} {
    read_verilog $views/rop_lane/6_final.v
  }
  read_verilog $views/$level/6_final.v
  link_design $level
  read_spef $views/$level/6_final.spef
  # A filter on ref_name matches no hierarchical instance, so the lanes are
  # found among the top's children.
  if {$level eq "rop_top"} {
    set lanes {}
    set children [[sta::top_instance] child_iterator]
    while {[$children has_next]} {
      set child [$children next]
      if {[[$child cell] name] eq "rop_lane"} {
        lappend lanes $child
      }
    }
    $children finish
    if {[llength $lanes] != 16} {
      error "view_arcs: [llength $lanes] rop_lane instances in the top's netlist, not 16"
    }
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $views/rop_lane/6_final.spef
    }
  }

  # Every driver with a load has its wire
  set work [exec mktemp -d -t view_arcs.XXXXXX]
  report_parasitic_annotation -report_unannotated > $work/annotation.rpt
  set channel [open $work/annotation.rpt]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete -force $work
  set unannotated {}
  foreach line $lines {
    if {![string match " *" $line]} {
      continue
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
      lappend unannotated [string trim $line]
      continue
    }
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      set other [$loads next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend unannotated [string trim $line]
        break
      }
    }
    $loads finish
  }
  if {[llength $unannotated]} {
    error "view_arcs: [llength $unannotated] drivers with a load have no parasitics, such as [lrange $unannotated 0 4]"
  }
}

# Constraints
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
set ::env(SIGNOFF_MODE) 1
set ::lane_views 1
source $views/$level/$level.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load
if {$level eq "rop_top"} {
  set_case_analysis 0 [get_ports scan_mode]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clock_names {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_names [get_full_name $clock_source]
  }
}
set clock_ports [get_ports [lsort -unique $clock_names]]
set_input_transition 0 $clock_ports

set arcs 0
proc arc {kind port value} {
  puts [format "ARC %s %s %.2f" $kind [get_full_name $port] $value]
  incr ::arcs
}

# Inputs: the SDC's budgets taken back out of each port's worst slack, at
# transitions across the views' tables. One timing update serves every port
# at a transition, since a port's slack is the worst of the paths from it.
# A port that reaches no pin (the lane's scan_mode) has no check to list.
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {[get_full_name $port] ni $clock_names && [llength $net]
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend data_inputs $port
  }
}
foreach {clock_slew slew} {0 0 0 40 0 160 0 320 50 0 50 160} {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $slew $data_inputs
  sta::delays_invalid
  sta::worst_slack_cmd max
  foreach port $data_inputs {
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    foreach rise_fall {rise fall} {
      foreach {kind min_max} {setup max hold min} {
        set slack [get_property $pin slack_${min_max}_$rise_fall]
        set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
        if {$path eq "NULL" || abs($slack) > 1e20} {
          continue
        }
        set budget [sta::time_sta_ui [$path arrival]]
        if {$kind eq "setup"} {
          # a port timed by set_max_delay alone (the resets) has no clock
          set clock [get_clocks -quiet [lindex [$path tag] 3]]
          set period [expr {[llength $clock] ? [get_property $clock period] : 0.0}]
          arc ${kind}_${rise_fall}_${slew}_clock$clock_slew $port [expr {$period - $budget - $slack}]
        } else {
          arc ${kind}_${rise_fall}_${slew}_clock$clock_slew $port [expr {-$budget - $slack}]
        }
      }
    }
  }
}
set_input_transition 0 $data_inputs

# Outputs: register launches only, each transition apart
unset_input_delay [all_inputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# OpenSTA keeps the parasitic reduction made with the port load in place
# when the SPEF was read, so the level's own SPEF, which holds every net at
# its outputs, is read again after each new load.
set outputs [get_ports -filter "direction == output" *]
foreach {load clock_slews} {2 {0 50} 10 {0}} {
  set_load $load $outputs
  if {$source eq "netlist"} {
    read_spef $views/$level/6_final.spef
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    sta::delays_invalid
    sta::worst_slack_cmd max
    foreach port $outputs {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach rise_fall {rise fall} {
        foreach min_max {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
          if {$path ne "NULL"} {
            arc ${min_max}_${rise_fall}_clock${clock_slew}_$load $port [sta::time_sta_ui [$path arrival]]
          }
        }
      }
    }
  }
}
puts "view_arcs: $level $corner $source, $arcs arcs"
