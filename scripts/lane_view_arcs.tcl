# Clock-to-output arrival at every lane output, from the lane's Liberty
# view or from its final netlist, at one corner
#
# VIEWS_DIR=DIR VIEWS_CORNER=slow|fast ARCS_SOURCE=view|netlist \
#   openroad -no_splash -exit -threads 1 scripts/lane_view_arcs.tcl
#
# DIR/rop_lane holds rop_lane.lef, rop_lane_CORNER.lib, 6_final.v and
# 6_final.spef, as make views writes them. Both sources are timed alike:
# the functional SDC in sign-off mode without its port drivers, propagated
# clock with no source latency, no derate and a 0 ps edge at clk, as the
# views are written. Each output's worst arrival is printed once for max
# and once for min as "ARC max|min PORT PS"; scripts/lane_view_arcs.py
# compares two such listings. This is a diagnostic report, not a check.

set views $::env(VIEWS_DIR)/rop_lane
set corner $::env(VIEWS_CORNER)
set source $::env(ARCS_SOURCE)
if {$corner ni {slow fast}} { error "lane_view_arcs: VIEWS_CORNER is $corner, not slow or fast" }
if {$source ni {view netlist}} { error "lane_view_arcs: ARCS_SOURCE is $source, not view or netlist" }

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
set process [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach library [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                        OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_lef $views/rop_lane.lef

if {$source eq "view"} {
  # One lane in a wrapper whose ports carry the lane's names
  read_liberty $views/rop_lane_$corner.lib
  set master [[ord::get_db] findMaster rop_lane]
  set buses {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
      dict lappend buses $name $bit
    } else {
      dict set buses $name {}
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set work [exec mktemp -d -t lane_view_arcs.XXXXXX]
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module rop_lane_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  puts $wrapper "  rop_lane block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  file delete -force $work
  link_design rop_lane_wrapper
} else {
  read_verilog $views/6_final.v
  link_design rop_lane
  read_spef $views/6_final.spef
}

set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
set ::lane_views 1
read_sdc $views/rop_lane.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_input_transition 0 [get_ports clk]

set outputs 0
foreach side {max min} {
  foreach port [get_ports -filter "direction == output" *] {
    set path [find_timing_paths -to $port -path_delay $side]
    if {![llength $path]} { error "lane_view_arcs: no $side path to [get_full_name $port]" }
    set arrival [sta::time_sta_ui [[$path path] arrival]]
    puts [format "ARC %s %s %.2f" $side [get_full_name $port] $arrival]
    incr outputs
  }
}
puts "lane_view_arcs: $source $corner, $outputs arrivals"
