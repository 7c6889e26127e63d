# Top scan chains, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# The beat counter, held through global placement, is legalised with the rest
foreach inst [$block getInsts] {
  if {[string match {u_output_fifo.*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of flops {name x y} in bands of rows, back and forth, north or south
proc scan_order {flops band direction} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# The flop that a synchroniser's first stage feeds, through buffers and
# inverters; synthesis names the second stage after the synchroniser's output
proc second_stage {block name} {
  set net [[[$block findInst $name] findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return [[$iterm getInst] getName]
      }
      if {[regexp {^(INV|BUF|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Puts each synchroniser's second stage right behind its first
proc with_second_stages {order seconds} {
  set result {}
  foreach flop $order {
    lappend result $flop
    if {[dict exists $seconds [lindex $flop 0]]} {
      lappend result [dict get $seconds [lindex $flop 0]]
    }
  }
  return $result
}

# Threads flops from a source net; returns the last output net
proc thread {block order source} {
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $output connect $source
    }
  }
  return $source
}

# Removes the repeaters that placement put on a net that has lost its load,
# back to the net keep
proc remove_dangling {block net keep} {
  while {$net ne "NULL" && $net ne $keep} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The pin that drives a scan output's port: its buffer's input, else the port
proc port_target {block name} {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

# Placement put each scan port's buffers between its pin and the cell that
# they served, so the buffer on the net and any ahead of it back to the port
# move beside the head or tail that now takes the port.
proc move_port_buffers {block net flop} {
  lassign [$flop getLocation] x y
  while {$net ne "NULL"} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq "NULL"} {
      return
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return
    }
  }
}

# Lanes by index
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set lanes [scan $index %d] $inst
  }
}

# Chain heads: the RTL's scan_head register of each lane, which registers
# scan_in[i] and drives lane i's scan_in[0]
set heads [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [regexp {^g_lane\\?\[(\d+)\\?\]\.scan_head\M} [$inst getName] -> index]} {
    dict set heads [scan $index %d] $inst
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $heads $chain]} {
    utl::error FLW 123 "no scan_head register found for scan chain $chain"
  }
}
set head_names [lmap inst [dict values $heads] {$inst getName}]

# Scan flops by clock domain and place
set fabric [dict create]
foreach register [all_registers -cells -clock hclk] {
  dict set fabric [[sta::sta_to_db_inst $register] getName] 1
}
set flops [dict create]
set clock_net [[$block findBTerm clk] getNet]
set ungated [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] [list [$inst getName] {*}[scan_centre $inst]]
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
      dict set ungated [$inst getName] 1
    }
  }
}

# Synchroniser pairs stay together, the second stage behind the first, so
# that a first stage feeds no other flop
set seconds [dict create]
dict for {name flop} $flops {
  if {[string match *sync.stage1* $name]} {
    set second [second_stage $block $name]
    if {$second eq ""} {
      utl::error FLW 121 "no second stage found for $name"
    }
    dict set seconds $name [dict get $flops $second]
  }
}
set second_names [lmap flop [dict values $seconds] {lindex $flop 0}]

set core_flops {}
set fabric_flops {}
dict for {name flop} $flops {
  if {$name in $second_names || $name in $head_names} {
    continue
  }
  if {[dict exists $fabric $name]} {
    lappend fabric_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Tails: the ungated flop nearest each scan output, so that the long way
# from the lane's column runs between flops and the port path stays short. A
# flop behind a clock gate would take its branch's insertion delay into the
# port path.
proc pin_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_ungated {flops ungated port_x port_y} {
  set best ""
  set best_distance ""
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] name x y
    if {[string match *sync.stage1* $name] || ![dict exists $ungated $name]} {
      continue
    }
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 122 "no ungated flop left for a scan chain's tail"
  }
  return $best
}

# Placement may leave a head anywhere between its pin and its lane, while
# the functional mode times scan_in[i] into the head from a 380 ps input
# budget. Each head therefore moves to the core's edge beside its pin, and
# detailed placement legalises it there.
set core [$block getCoreArea]
set head_moves [dict create]
dict for {chain head} $heads {
  lassign [pin_centre $block "$::env(SCAN_IN_PORT)\[$chain\]"] port_x port_y
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$head getMaster] getWidth])}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$head getMaster] getHeight])}]
  lassign [scan_centre $head] head_x head_y
  dict set head_moves $chain [expr {(abs($head_x - $port_x) + abs($head_y - $port_y)) / double($dbu)}]
  $head setLocation $x $y
  $head setPlacementStatus PLACED
}

set tails [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [pin_centre $block "$::env(SCAN_OUT_PORT)\[$chain\]"] port_x port_y
  set best [nearest_ungated $core_flops $ungated $port_x $port_y]
  dict set tails $chain [lindex $core_flops $best]
  set core_flops [lreplace $core_flops $best $best]
}

# Core shares: eight columns by x, each split by y between its two lanes,
# and ordered away from its lane
# Within a share, the flops of one clock branch follow each other in the
# order of placement, and the branches in the order in which the share's
# path first meets them, so that few hops cross from one branch to another.
proc by_branch {block order} {
  set groups [dict create]
  foreach flop $order {
    set net [[[$block findInst [lindex $flop 0]] findITerm CLK] getNet]
    dict lappend groups [$net getName] $flop
  }
  return [concat {*}[dict values $groups]]
}

set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set shares [dict create]
for {set column 0} {$column < 8} {incr column} {
  set strip [lrange $core_flops [expr {$column * $total / 8}] [expr {($column + 1) * $total / 8 - 1}]]
  set strip [lsort -integer -index 2 $strip]
  set half [expr {[llength $strip] / 2}]
  dict set shares [expr {$column + 8}] [by_branch $block [scan_order [lrange $strip 0 [expr {$half - 1}]] $band north]]
  dict set shares $column [by_branch $block [scan_order [lrange $strip $half end] $band south]]
}

# Chain i: scan_in[i] into its head, then lane i's four chains, the top's
# share, its tail flop, and scan_out[i]. The head's SI takes the net of its
# D, so that it registers scan_in[i] in both modes, and its output already
# reaches the lane from synthesis.
for {set chain 0} {$chain < 16} {incr chain} {
  set lane [dict get $lanes $chain]
  set head [dict get $heads $chain]
  set port_net [[$head findITerm D] getNet]
  [$head findITerm SI] connect $port_net
  move_port_buffers $block $port_net $head
  set lane_output [[$lane findITerm "$::env(SCAN_OUT_PORT)\[3\]"] getNet]
  set target [port_target $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set old [$target getNet]
  $target disconnect
  remove_dangling $block $old $lane_output

  set order [with_second_stages [concat [dict get $shares $chain] [list [dict get $tails $chain]]] $seconds]
  set source [thread $block $order $lane_output]

  # The hclk flops end chain 0, behind a lockup latch on clk
  if {$chain == 0 && [llength $fabric_flops]} {
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
    set last [[$block findInst [lindex [lindex $order end] 0]] getBBox]
    $latch setLocation [$last xMin] [$last yMin]
    $latch setPlacementStatus PLACED
    set source [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $source
    set fabric_order [with_second_stages [scan_order $fabric_flops $band north] $seconds]
    set source [thread $block $fabric_order $source]
    puts "Scan chain 0: a lockup latch and [llength $fabric_order] hclk flops at its end"
  }
  $target connect $source
  if {[string match *dbITerm* $target]} {
    move_port_buffers $block [[[$target getInst] findITerm Y] getNet] [$block findInst [lindex [dict get $tails $chain] 0]]
  }
  puts [format "Scan chain %d: head %s (placed %.1f um from its pin), lane %d, then %d flops with the tail" \
    $chain [$head getName] [dict get $head_moves $chain] $chain [llength $order]]
}
