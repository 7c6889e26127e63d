# Port timing of one level at one corner, from its Liberty view or from its
# routed netlist and SPEF, as lines that scripts/view_arcs.py compares
#
# Both sources are timed alike: the functional SDC in sign-off mode with no
# port drivers and its own output loads, propagated clocks with no source
# latency, no uncertainty and no derate, and a 0 ps edge at each clock port.
# The top's netlist links the lanes' netlists and reads their SPEF.
#
#   ARC setup|hold_rise|fall_SLEW INPUT PS   constraint against the input's
#                                            clock at that input transition
#   ARC max|min_rise|fall OUTPUT PS          arrival after the clock edge

set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set source $::env(ARCS_SOURCE)
if {$level ni {rop_lane rop_top}} { error "view_arcs: VIEWS_LEVEL is $level, not rop_lane or rop_top" }
if {$corner ni {slow typical fast}} { error "view_arcs: VIEWS_CORNER is $corner, not slow, typical or fast" }
if {$source ni {view netlist}} { error "view_arcs: ARCS_SOURCE is $source, not view or netlist" }

# Platform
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
read_lef $views/rop_lane/rop_lane.lef
if {$level eq "rop_top"} {
  read_lef $views/rop_top/rop_top.lef
}

# Design
if {$source eq "view"} {
  if {$level eq "rop_top"} {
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
  if {$level eq "rop_top"} {
    foreach lane [get_cells -filter "ref_name == rop_lane" *] {
      read_spef -path [get_full_name $lane] $views/rop_lane/6_final.spef
    }
  }
}

# Constraints
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) 1
set ::lane_views 1
source $views/$level/$level.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$level eq "rop_top"} {
  set_case_analysis 0 [get_ports scan_mode]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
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
foreach slew {0 40 160 320} {
  set_input_transition $slew $data_inputs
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
          arc ${kind}_${rise_fall}_$slew $port [expr {$period - $budget - $slack}]
        } else {
          arc ${kind}_${rise_fall}_$slew $port [expr {-$budget - $slack}]
        }
      }
    }
  }
}
set_input_transition 0 $data_inputs

# Outputs: register launches only, each transition apart
unset_input_delay [all_inputs]
sta::worst_slack_cmd max
foreach port [get_ports -filter "direction == output" *] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rise_fall {rise fall} {
    foreach min_max {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
      if {$path ne "NULL"} {
        arc ${min_max}_$rise_fall $port [sta::time_sta_ui [$path arrival]]
      }
    }
  }
}
puts "view_arcs: $level $corner $source, $arcs arcs"
