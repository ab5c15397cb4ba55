# -----------------------------------------------------------------------------
# pins.tcl : sdm_top_sg12_r3 pins by edge, in data-flow order
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage pins
set kit_corners {ss}
source flow/common/stage.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl

open_top_checkpoint power

lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
set boxes [floorplan_boxes]
set grid [tile_grid]

# Pin slots of an edge
# Slots are every other track of the pin layer, so that two pins stand
# at least two tracks apart, and none lies within reach of a supply
# strap of the same layer.
proc strap_spans {layer_name axis} {
  global strap_pin_clearance
  set spans {}
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$axis eq "x"} {
          lappend spans [list [expr {[to_um [$box xMin]] - $strap_pin_clearance}] \
                              [expr {[to_um [$box xMax]] + $strap_pin_clearance}]]
        } else {
          lappend spans [list [expr {[to_um [$box yMin]] - $strap_pin_clearance}] \
                              [expr {[to_um [$box yMax]] + $strap_pin_clearance}]]
        }
      }
    }
  }
  return $spans
}

proc edge_slots {layer_name axis low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set track_grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set origins [$track_grid getGridX]
  } else {
    set origins [$track_grid getGridY]
  }
  set spans [strap_spans $layer_name $axis]
  set slots {}
  set index 0
  foreach origin $origins {
    incr index
    if {$index % 2} {
      continue
    }
    set position [to_um $origin]
    if {$position < $low || $position > $high} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend slots $position
    }
  }
  return $slots
}

# Take a run of free slots centred as near as can be on a position
# Every step-th free slot of the run gets a pin, so that busy groups can
# stand wider apart. Returns the positions, in the order of the pins.
proc take_run {slot_list_name count centre {step 1}} {
  upvar $slot_list_name slots
  set total [llength $slots]
  set span [expr {($count - 1) * $step + 1}]
  if {$span > $total} {
    error "pins: $count pins need more than the $total free slots"
  }
  set nearest 0
  set best 1e12
  set index 0
  foreach position $slots {
    set distance [expr {abs($position - $centre)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set first [expr {$nearest - $span / 2}]
  set first [expr {max(0, min($first, $total - $span))}]
  set last [expr {$first + $span - 1}]
  set run {}
  for {set index $first} {$index <= $last} {incr index $step} {
    lappend run [lindex $slots $index]
  }
  set slots [lreplace $slots $first $last]
  return $run
}

# Place pins on an edge at given positions
proc place_edge_pins {pins positions edge layer_name} {
  global die_x0 die_y0 die_x1 die_y1
  foreach pin $pins position $positions {
    switch $edge {
      north {set location [list $position $die_y1]}
      south {set location [list $position $die_y0]}
      west  {set location [list $die_x0 $position]}
      east  {set location [list $die_x1 $position]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
  }
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set low_x [expr {$die_x0 + $pin_corner_keepout}]
set high_x [expr {$die_x1 - $pin_corner_keepout}]
set low_y [expr {$die_y0 + $pin_corner_keepout}]
set high_y [expr {$die_y1 - $pin_corner_keepout}]

# North and south: pass-through bus
# Bit i enters and leaves at the same x, so its wire from stage A to
# stage B runs straight down on M7 over the tiles. The bits spread
# evenly over the M7 slots between the supply straps, bit 0 west.
set vertical_slots [edge_slots $pin_layer_vertical x $low_x $high_x]
set bus_width 448
set free [llength $vertical_slots]
set bus_positions {}
set bus_indices {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  lappend bus_indices [expr {int(($bit + 0.5) * $free / $bus_width)}]
}
foreach index $bus_indices {
  lappend bus_positions [lindex $vertical_slots $index]
}
foreach index [lsort -integer -decreasing $bus_indices] {
  set vertical_slots [lreplace $vertical_slots $index $index]
}
place_edge_pins [bus_bits tx_in 0 447] $bus_positions north $pin_layer_vertical
place_edge_pins [bus_bits tx_out 0 447] $bus_positions south $pin_layer_vertical

# South: clocks, reset, test controls and the AHB-Lite port
# clk_core enters at the centre, where the tree's root stands; the
# fabric port and its clock sit beside it, over the fabric logic.
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set south_pins [list clk_core]
place_edge_pins $south_pins [take_run vertical_slots 1 $centre] south $pin_layer_vertical

set west_of_centre [concat clk_fab rst_n hsel hwrite hready \
  [bus_bits htrans 0 1] [bus_bits hsize 0 2] [bus_bits haddr 0 11] \
  [bus_bits hwdata 0 31]]
set east_of_centre [concat scan_en test_mode hreadyout hresp [bus_bits hrdata 0 31] \
  [bus_bits scan_in 32 39] [bus_bits scan_out 32 39]]
# These pins stand three slots apart, so that their wires leave the edge
# without crowding the band's first rows.
place_edge_pins $west_of_centre \
  [take_run vertical_slots [llength $west_of_centre] [expr {$centre - 20.0}] $control_pin_step] \
  south $pin_layer_vertical
place_edge_pins $east_of_centre \
  [take_run vertical_slots [llength $east_of_centre] [expr {$centre + 20.0}] $control_pin_step] \
  south $pin_layer_vertical

# South: the tiles' scan chains
# Each tile's chains start at its north corners and end at its south
# corners, bits 0 and 1 west, 2 and 3 east; their pins stand under the
# matching end of the tile's column.
foreach {lane slot} $lane_slots {
  set column [lindex $slot 0]
  set west_x [expr {[dict get $grid col_x0 $column] + 2.0}]
  set east_x [expr {[dict get $grid col_x1 $column] - 2.0}]
  set base [expr {4 * $lane}]
  set west_pins [list "scan_in\[$base\]" "scan_in\[[expr {$base + 1}]\]" \
                      "scan_out\[$base\]" "scan_out\[[expr {$base + 1}]\]"]
  set east_pins [list "scan_in\[[expr {$base + 2}]\]" "scan_in\[[expr {$base + 3}]\]" \
                      "scan_out\[[expr {$base + 2}]\]" "scan_out\[[expr {$base + 3}]\]"]
  place_edge_pins $west_pins [take_run vertical_slots 4 $west_x] south $pin_layer_vertical
  place_edge_pins $east_pins [take_run vertical_slots 4 $east_x] south $pin_layer_vertical
}

# West: symbols in and decisions out, lane by lane
# A tile's inputs are on its north edge and its outputs on its south
# edge, so a lane's symbol pins face the strip above its tile and its
# decision pins the strip below. Rows go north to south, lanes west to
# east within a row, most significant bit north.
set horizontal_slots [edge_slots $pin_layer_horizontal y $low_y $high_y]
foreach row {2 1 0} {
  set lanes {}
  foreach {lane slot} $lane_slots {
    if {[lindex $slot 1] == $row} {
      lappend lanes $lane
    }
  }
  set symbol_pins {}
  set decision_pins {}
  foreach lane $lanes {
    set base [expr {24 * $lane}]
    set symbol_pins [concat $symbol_pins [lreverse [bus_bits sym_in $base [expr {$base + 23}]]]]
    set base [expr {7 * $lane}]
    set decision_pins [concat $decision_pins [lreverse [bus_bits dec_out $base [expr {$base + 6}]]]]
  }
  set above [expr {[dict get $grid row_y1 $row] + 2.0}]
  set below [expr {[dict get $grid row_y0 $row] - 2.0}]
  place_edge_pins $symbol_pins \
    [lreverse [take_run horizontal_slots [llength $symbol_pins] $above]] west $pin_layer_horizontal
  place_edge_pins $decision_pins \
    [lreverse [take_run horizontal_slots [llength $decision_pins] $below]] west $pin_layer_horizontal
}

# West: the strobes shared by all lanes, at the middle of the edge
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set strobes {sym_vld sym_sof dec_vld}
place_edge_pins $strobes [take_run horizontal_slots 3 $middle] west $pin_layer_horizontal

# East: LLRs out, beside the LLR buffer's slot, bit 0 south
set horizontal_slots [edge_slots $pin_layer_horizontal y $low_y $high_y]
lassign [dict get $boxes llr] x0 y0 x1 y1
set llr_pins [concat llr_sof llr_vld [bus_bits llr_out 0 335]]
place_edge_pins $llr_pins \
  [take_run horizontal_slots [llength $llr_pins] [expr {($y0 + $y1) / 2.0}]] \
  east $pin_layer_horizontal

save_checkpoint pins 1
