# Liberty view of a hardened block at one corner
#
# write_timing_model has three faults on these blocks. It counts the SDC's
# output load into every load index of its tables, once more than the top
# will (10 fF made the lane's arcs 25 ps late at SS). Its tables add the
# driver's delay into a load to the arrival, which leaves out the wire
# between driver and port (6 ps at a lane edge port). And it writes one
# table an output transition, from the latest arrival, so that min analysis
# at the top reads the latest arc as the earliest one. We therefore write
# the model with no output load and then time every output in this same
# session at each load of the view's tables. The latest arrivals replace
# the writer's tables, and the earliest go into a second arc from the same
# clock pin, which min analysis takes because it is the smaller. The
# session must hold one corner only. OpenSTA reduces a net's parasitics with
# the port load in place at its first timing after the SPEF is read, and
# keeps that reduction, so the caller's command that reads the parasitics
# runs again after each new load. Read once, every arc of the earlier views
# below the SDC's 10 fF was timed at 10 fF.
#
# The writer also gives each input's setup and hold constraints as single
# values at an input transition of 0, while a top drives a lane's inputs
# through long wires (62 ps of setup at 300 ps, flat against the view). We
# time the inputs at several transitions in the same session and write the
# constraints as tables of the constrained pin's transition, each point the
# writer's value moved by the change in the port's budget and slack.
#
# Both kinds of table also follow the transition at the clock pin. The
# writer times the block with a clock edge of 0 ps, while the lane gate at
# the top delivers 48 ps at SS, which makes the lane's clock tree 11 to 13 ps
# later (views-writer).
#
# A top derates a block's arcs like any cell's, but no timing check, so the
# input constraints carry the block's own on-chip variation (the derates
# that the caller passes) and the output arcs carry none.

set ::block_view_rewriter [file join [file dirname [file normalize [info script]]] block_view.py]

set ::block_view_input_slews {0 10 20 40 80 160 320}
set ::block_view_clock_slews {0 20 40 80}

# The latest or earliest time an input may change against its clock edge,
# less the period for setup: the negated sum of the port's budget and slack.
# The caller counts the budgets from the clock port, not from the registers'
# mean arrival, which would move with the clock's transition.
proc block_view_input_point {table port clock_slew slew} {
  set pin [sta::get_port_pin $port]
  set vertex [lindex [$pin vertices] 0]
  foreach rise_fall {rise fall} {
    foreach min_max {max min} {
      set slack [get_property $pin slack_${min_max}_$rise_fall]
      set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
      if {$path eq "NULL" || abs($slack) > 1e20} {
        continue
      }
      puts $table [format "%s %s %s %s %s %.5f" [get_full_name $port] $rise_fall $min_max $clock_slew $slew \
        [expr {-[sta::time_sta_ui [$path arrival]] - $slack}]]
    }
  }
}

proc write_block_view {library path derates parasitics} {
  lassign $derates early late
  set clock_ports [get_ports -quiet [lsort -unique [lmap clock [all_clocks] {
    get_full_name [lindex [get_property $clock sources] 0]
  }]]]
  if {![llength $clock_ports]} {
    error "write_block_view: no clock port"
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $clock_ports
  set_load 0 [all_outputs]
  write_timing_model -library_name $library $path.model

  # Input slacks: the reference with no variation, as the writer times, then
  # at each clock and input transition with the block's variation
  set inputs [all_inputs -no_clocks]
  set table [open $path.slacks w]
  puts $table "slews $::block_view_input_slews"
  puts $table "clock_slews $::block_view_clock_slews"
  set_input_transition 0 $inputs
  sta::worst_slack_cmd max
  foreach port $inputs {
    block_view_input_point $table $port reference 0
  }
  set_timing_derate -early $early
  set_timing_derate -late $late
  # OpenROAD's timer updates the arrivals after a new clock transition but
  # not the required times behind the inputs, so every delay is timed again.
  foreach clock_slew $::block_view_clock_slews {
    set_input_transition $clock_slew $clock_ports
    sta::delays_invalid
    foreach slew $::block_view_input_slews {
      set_input_transition $slew $inputs
      sta::worst_slack_cmd max
      foreach port $inputs {
        block_view_input_point $table $port $clock_slew $slew
      }
    }
  }
  puts $table "end [llength $inputs] inputs"
  close $table
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_input_transition 0 $inputs

  # Load indices of the writer's tables, which follow each output's driver,
  # and three more in each interval, evenly spaced on a log scale. An arrival
  # can stay flat over the first few indices and then rise, which linear
  # interpolation between the writer's indices alone misses by up to 2 ps.
  set model [open $path.model]
  set text [read $model]
  close $model
  set loads {}
  foreach {match indices} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
    set previous ""
    foreach value [split $indices ,] {
      set value [string trim $value]
      if {$previous ne ""} {
        foreach step {1 2 3} {
          lappend loads [format %.5f [expr {$previous * pow($value / $previous, $step / 4.0)}]]
        }
      }
      lappend loads [format %.5f $value]
      set previous $value
    }
  }
  set loads [lsort -real -unique $loads]
  if {![llength $loads]} {
    error "write_block_view: $path.model has no load index"
  }

  # Register launches only, as the writer times them
  unset_input_delay [all_inputs]
  set outputs [get_ports -filter "direction == output" *]
  set table [open $path.arrivals w]
  puts $table "loads $loads"
  puts $table "clock_slews $::block_view_clock_slews"
  foreach load $loads {
    set_load $load $outputs
    {*}$parasitics
    foreach clock_slew $::block_view_clock_slews {
      set_input_transition $clock_slew $clock_ports
      sta::delays_invalid
      # the path queries below don't bring the arrivals up to date themselves
      sta::worst_slack_cmd max
      foreach port $outputs {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rise_fall {rise fall} {
          foreach min_max {max min} {
            set path_end [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
            if {$path_end eq "NULL"} {
              continue
            }
            puts $table [format "%s %s %s %s %s %.5f %.5f" [get_full_name $port] $rise_fall $min_max \
              $clock_slew $load [sta::time_sta_ui [$path_end arrival]] [get_property $port slew_${min_max}_$rise_fall]]
          }
        }
      }
    }
  }
  puts $table "end [llength $outputs] outputs"
  close $table
  set_input_transition 0 $clock_ports

  exec python3 $::block_view_rewriter $path.model $path.arrivals $path.slacks $path >@ stdout 2>@ stderr
  file delete $path.model $path.arrivals $path.slacks
}
