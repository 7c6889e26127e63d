# Clock balance of the routed top, on extracted parasitics
#
# Sourced after clock_balance.tcl. A net that gains a buffer no longer
# matches its extracted wires, and the timer then reads it without them, so
# the arrivals are measured once and every padding is worked out from them
# with a fixed step per buffer: 18.1 ps at SS and 10.4 ps at FF, as the
# clock tree stage measured for a BUFx4f driving one clock input (top-8).
# The next extraction shows the result.

set ::clock_balance::fixed_step {slow 18.1e-12 fast 10.4e-12}

# Balance buffers in a chain straight ahead of a leaf net's driver, nearest
# the driver first
proc ::clock_balance::padding_above {net} {
  set chain {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [set input [[$driver getInst] findITerm A]] eq "NULL"} {
    return $chain
  }
  set net [$input getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^clk_balance_\d+$} [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Worst setup slack of a leaf's registers, on the paths they launch and on
# those they capture, in seconds
proc ::clock_balance::register_slacks {net} {
  set launch 1.0
  set capture 1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin [get_pins -quiet [$inst getName]/*] {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) > 1e20 || [get_property $pin is_clock]} {
        continue
      }
      set seconds [sta::time_ui_sta $slack]
      if {[get_property $pin direction] eq "output"} {
        set launch [expr {min($launch, $seconds)}]
      } else {
        set capture [expr {min($capture, $seconds)}]
      }
    }
  }
  return [list $launch $capture]
}

proc ::clock_balance::remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc balance_routed_clock {middles} {
  set step $::clock_balance::fixed_step
  set block [ord::get_db_block]

  # Lane gates
  # An ICGx1 gives a lane's clock pin about 130 ps of slew at TT, against
  # 60 ps for clock pins, so each lane gate takes the x4 size before the
  # arrivals are measured.
  set resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_lane"} {
      continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set gate_name [[[$driver getInst] getMaster] getName]
    if {[string match ICGx1_* $gate_name]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $gate_name]]
      incr resized
    }
  }
  utl::info FLW 197 "routed clock balance: $resized lane gates resized to x4"
  set table [::clock_balance::leaves]
  ::clock_balance::report "routed, [dict size $table] leaf nets" $table
  set target [dict create]
  foreach corner {slow fast} {
    dict set target $corner [::clock_balance::quantile $table $corner 0.9 ::clock_balance::gated]
  }

  # Gates: the branch's register-weighted mean against the target
  set sums [dict create]
  dict for {key leaf} $table {
    set gate [dict get $leaf gate]
    if {$gate eq "none"} {
      continue
    }
    dict incr sums $gate,count [dict get $leaf count]
    foreach corner {slow fast} {
      set weighted [expr {[dict get $leaf means $corner] * [dict get $leaf count]}]
      dict set sums $gate,$corner [expr {[dict exists $sums $gate,$corner] ? [dict get $sums $gate,$corner] + $weighted : $weighted}]
    }
  }
  set gate_buffers [dict create]
  foreach key [dict keys $sums *,count] {
    set gate [string range $key 0 end-6]
    set count [dict get $sums $key]
    set means [dict create slow [expr {[dict get $sums $gate,slow] / $count}] fast [expr {[dict get $sums $gate,fast] / $count}]]
    set buffers 0
    if {[dict get $means slow] < [dict get $target slow] - 15e-12} {
      set buffers [::clock_balance::count_for $means $target $step]
    }
    dict set gate_buffers $gate $buffers
  }

  # Leaf nets, with their gate's padding counted in. A leaf that the tree
  # stage padded and that ended late, since repair buffered its clock wire
  # after the balance, loses padding where the paths it launches are within
  # 60 ps of setup and those it captures can give the time: top-22's u_issue
  # leaf came out of the tree stage 126 ps after the target, behind four
  # balance buffers, and launched the worst setup path, into a clock gate's
  # enable.
  set leaf_buffers [dict create]
  set removals [dict create]
  set back [dict map {corner time} $step {expr {-$time}}]
  dict for {key leaf} $table {
    set gate [dict get $leaf gate]
    set shift [expr {$gate ne "none" && [dict exists $gate_buffers $gate] ? [dict get $gate_buffers $gate] : 0}]
    set means [dict map {corner time} [dict get $leaf means] {expr {$time + $shift * [dict get $step $corner]}}]
    if {[dict get $means slow] < [dict get $target slow] - 20e-12} {
      dict set leaf_buffers $key [::clock_balance::count_for $means $target $step]
    } elseif {[dict get $means slow] > [dict get $target slow] + 20e-12} {
      set chain [::clock_balance::padding_above [dict get $leaf net]]
      lassign [::clock_balance::register_slacks [dict get $leaf net]] launch capture
      set count 0
      if {[llength $chain] && $launch < 60e-12} {
        set spare [expr {int(floor(($capture - 20e-12) / [dict get $step slow]))}]
        set count [expr {max(0, min([llength $chain], $spare, [::clock_balance::count_for $means $target $back]))}]
      }
      if {$count > 0} {
        dict set removals $key [lrange $chain 0 [expr {$count - 1}]]
        dict set leaf_buffers $key [expr {-$count}]
      }
    }
  }

  # The lanes' branch against the top's registers, measured before any
  # change; the paddings below move the top's mean by a known amount.
  set figures [clock_offsets $middles]
  report_offsets "routed, before the balance" $figures
  set offsets [dict map {corner values} $figures {lindex $values 0}]
  set registers 0
  set padded 0
  dict for {key leaf} $table {
    set gate [dict get $leaf gate]
    set buffers [expr {[dict exists $leaf_buffers $key] ? [dict get $leaf_buffers $key] : 0}]
    if {$gate ne "none" && [dict exists $gate_buffers $gate]} {
      incr buffers [dict get $gate_buffers $gate]
    }
    incr registers [dict get $leaf count]
    incr padded [expr {$buffers * [dict get $leaf count]}]
  }
  set offsets [dict map {corner offset} $offsets {expr {$offset + double($padded) / $registers * [dict get $step $corner]}}]

  # Apply
  set gate_total 0
  dict for {gate buffers} $gate_buffers {
    if {$buffers > 0} {
      ::clock_balance::pad [[$block findInst $gate] findITerm CLK] $buffers [incr ::clock_balance::serial]
      incr gate_total $buffers
    }
  }
  set leaf_total 0
  set leaf_removed 0
  dict for {key chain} $removals {
    foreach buffer $chain {
      ::clock_balance::remove_buffer $buffer
      incr leaf_removed
    }
  }
  dict for {key buffers} $leaf_buffers {
    set driver [[dict get $table $key net] getFirstOutput]
    if {$buffers <= 0 || $driver eq "NULL"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input ne "NULL"} {
      ::clock_balance::pad $input $buffers [incr ::clock_balance::serial]
      incr leaf_total $buffers
    }
  }
  utl::info FLW 195 "routed clock balance: $gate_total buffers on gates, $leaf_total on leaf nets,\
    $leaf_removed taken off [dict size $removals] late leaf nets"

  # Lane branch against the top's mean
  set pad_top [expr {[tcl::mathop::+ {*}[dict values $offsets]] < 0}]
  set best 0
  set best_worst inf
  for {set count 0} {$count <= 30} {incr count} {
    set worst 0
    dict for {corner offset} $offsets {
      set shift [expr {$count * [dict get $step $corner]}]
      set worst [expr {max($worst, abs($pad_top ? $offset + $shift : $offset - $shift))}]
    }
    if {$worst < $best_worst} {
      set best $count
      set best_worst $worst
    }
  }
  if {$best > 0} {
    if {$pad_top} {
      foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_lanes_root"} {
          set pin $iterm
        }
      }
    } else {
      set pin [[$block findInst clk_lanes_root] findITerm A]
    }
    ::clock_balance::pad $pin $best branch[incr ::clock_balance::serial]
  }
  utl::info FLW 196 [format "routed clock balance: top registers %+.1f ps (SS) and %+.1f ps (FF) against the lanes once padded, %d buffers ahead of the %s branch, %.1f ps left at the worse corner" \
    [expr {[dict get $offsets slow] * 1e12}] [expr {[dict get $offsets fast] * 1e12}] \
    $best [expr {$pad_top ? "top" : "lane"}] [expr {$best_worst * 1e12}]]
  buffer_slow_clock_pins
  buffer_slow_tree_inputs
  foreach name $::clock_balance::added {
    [sta::sta_to_db_inst [get_cells $name]] setPlacementStatus PLACED
  }
  return [llength $::clock_balance::added]
}

# Clock pins over the slew limit
# The tree builder can leave a leaf driver 30 to 40 um from a tight group of
# sinks, where the wire's resistance sets the slew at the far registers
# (67 ps at SS and at TT behind a BUFx24 on top-22), and it can string one
# leaf across the stripe, from slice to slice. A buffer beside each slow pin
# only adds load to the first kind of net (top-22), and one buffer at the
# middle of all the sinks leaves long wires on its own output on the second
# (166 ps at TT on top-23). So the sinks within 12 um of each slow pin, the
# slowest first, form a group, and each group gets one buffer at its middle
# that drives it. A clock pin's slew at SS reads at or above TT's, and the
# limit is 50 ps at SS, which leaves room for the route after it.
proc buffer_slow_clock_pins {} {
  set limit [sta::time_sta_ui 50e-12]
  set slow [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
  }
  set buffers 0
  dict for {name pins} $slow {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend sinks [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    incr buffers [::clock_balance::buffer_groups $name $sinks $pins $::clock_balance::master]
  }
  utl::info FLW 198 "routed clock balance: $buffers buffers on [dict size $slow] clock nets with a clock pin over 50 ps at SS"
}

# One buffer at the middle of each group of sinks within 12 um of a slow
# pin, the slowest first. Groups of more than four take a BUFx12f.
proc ::clock_balance::buffer_groups {name sinks pins master} {
  set radius [ord::microns_to_dbu 12]
  set taken [dict create]
  set buffers 0
  foreach seed [lsort -real -decreasing -index 1 $pins] {
    set seed [lindex $seed 0]
    if {[dict exists $taken $seed]} {
      continue
    }
    lassign [lsearch -inline -exact -index 0 $sinks $seed] -> seed_x seed_y
    set group {}
    set x 0
    set y 0
    foreach sink $sinks {
      lassign $sink pin sink_x sink_y
      if {![dict exists $taken $pin] && abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $radius} {
        lappend group $pin
        dict set taken $pin 1
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
    }
    set count [llength $group]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set group_master [expr {$count > 4 ? "BUFx12f_ASAP7_75t_L" : $master}]
    set label slew[incr ::clock_balance::serial]
    set buffer [insert_buffer -buffer_cell $group_master -load_pins $group \
      -buffer_name clk_balance_$label -net_name clk_balance_net_$label -location $location]
    lappend ::clock_balance::added [get_full_name $buffer]
    incr buffers
    utl::info FLW 199 "routed clock balance: $name, $count sinks within 12 um of $seed behind a $group_master at $location"
  }
  return $buffers
}

# Tree buffers over the slew limit
# The tree builder can leave one of its own buffers driving leaf buffers
# far away. On top-27 a BUFx24 in the west column drove ten leaf buffers up
# to 95 um off, on 4.7 kOhm and 74 fF of net, and their inputs read up to
# 332 ps at FF against the library's 320. FF is the worse corner there,
# since its pin capacitance is higher and the wire's resistance the same.
# Inputs of the tree's buffers over 250 ps at either corner are grouped
# like the clock pins above, behind a BUFx12f each, so that the long wire
# carries a few pin loads. The repair round then times the new arrivals.
proc buffer_slow_tree_inputs {} {
  set limit [sta::time_sta_ui 250e-12]
  set buffers 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set box [$inst getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set slew [get_property [sta::find_pin $pin] slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend pins [list $pin $slew]
      }
    }
    if {[llength $pins]} {
      incr nets
      incr buffers [::clock_balance::buffer_groups [$net getName] $sinks $pins BUFx12f_ASAP7_75t_L]
    }
  }
  utl::info FLW 216 "routed clock balance: $buffers buffers on $nets clock nets with a tree buffer input over 250 ps"
}
