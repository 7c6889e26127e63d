# Top pins by edge, following the data flow

set block [ord::get_db_block]
set die [$block getDieArea]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc bus {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc track_near {layer_name axis coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + round(double($coordinate - $origin) / $step) * $step}]
}

# Lanes by index, as the lane placement found them
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    dict set lanes [scan $index %d] $inst
  }
}

# Centre line of the stripe
set north_box [[dict get $lanes 0] getBBox]
set south_box [[dict get $lanes 8] getBBox]
set centre_y [expr {([$north_box yMin] + [$south_box yMax]) / 2}]

# Bank ports: each bit straight above or below the lane pin that it feeds
set bank_ports {
  bank_rd_en 1 bank_rd_addr 8 bank_rd_data 128 bank_wr_en 1
  bank_wr_addr 8 bank_wr_data 128 bank_wr_mask 4
}
foreach index [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $index]
  foreach {name width} $bank_ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set lane_pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
      set box [[$inst findITerm $lane_pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port "$name\[[expr {$index * $width + $bit}]\]"
      set y [expr {$index < 8 ? [$die yMax] : [$die yMin]}]
      place_pin -pin_name $port -layer M5 -location [list [um $x] [um $y]] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# Places a column of pins on one edge, evenly spaced about an anchor pin
proc edge_column {pins anchor anchor_y x layer low high} {
  set position [lsearch -exact $pins $anchor]
  set above $position
  set below [expr {[llength $pins] - 1 - $position}]
  set pitch [expr {min(($high - $anchor_y) / max($above, 1), ($anchor_y - $low) / max($below, 1))}]
  foreach pin $pins {
    set y [track_near M4 y [expr {$anchor_y + ($position - [lsearch -exact $pins $pin]) * $pitch}]]
    place_pin -pin_name $pin -layer $layer -location [list [um $x] [um $y]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
}

# West edge, north to south: AHB-Lite, the export pixels of the north lane
# row, headers, clocks, resets and scan, setup packets, the south row's
# pixels. The scan ports sit beside clk, where the ungated flops that end
# the chains are placed and the stitcher puts the chains' heads.
set ahb [concat hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] \
  hready [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set north_pixels {}
set south_pixels {}
for {set quad 0} {$quad < 4} {incr quad} {
  for {set pixel 0} {$pixel < 4} {incr pixel} {
    set colour [expr {64 + 128 * $quad + 32 * $pixel}]
    set coverage [expr {576 + 16 * $quad + 4 * $pixel}]
    set bits {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend bits "ex_data\[[expr {$colour + $bit}]\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend bits "ex_data\[[expr {$coverage + $bit}]\]"
    }
    if {$pixel < 2} {
      set north_pixels [concat $north_pixels $bits]
    } else {
      set south_pixels [concat $south_pixels $bits]
    }
  }
}
set headers [bus ex_data 64]
set west [concat $ahb $north_pixels ex_valid ex_ready [lrange $headers 0 31] \
  rst_n clk scan_en scan_mode [bus scan_in 16] [bus scan_out 16] \
  [lrange $headers 32 end] su_valid su_ready [bus su_data 160] $south_pixels]
set margin [ord::microns_to_dbu 2.0]
edge_column $west clk $centre_y [$die xMin] M4 \
  [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}]

# East edge: the north row's output slots, the handshake, the south row's
set north_slots [lreverse [lrange [bus pix_data 512] 0 255]]
set south_slots [lrange [bus pix_data 512] 256 end]
set east [concat $north_slots pix_valid pix_ready $south_slots]
edge_column $east pix_valid $centre_y [$die xMax] M4 \
  [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}]

# Every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 111 "ports without a place: [lrange $unplaced 0 9]"
}
utl::info FLW 112 "[llength $west] pins west, [llength $east] east, [expr {16 * 278}] north and south"
