# -----------------------------------------------------------------------------
# check_pass_through.tcl : sdm_top pass-through bus placement and wiring
# -----------------------------------------------------------------------------
# Reads CHECK_DB (a routed checkpoint of the top) and holds the bus to the
# plan: stage A and the cells behind it in the north band, stage B in
# the south band, no cell of the bus in a channel between tile rows, and
# each stage A to stage B wire on M7 for at least CHECK_M7_SHARE (0.95)
# of its length. Exits with an error if any item fails or cannot be judged.

# CHECK_LEVEL names another build of the top (sdm_top_sg12, say), whose
# flow folder gives the tile views.
set level sdm_top
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set stage check_pass_through
set kit_corners {ss}
source flow/common/stage.tcl
source flow/$level/macros.tcl
source flow/$level/geometry.tcl
source flow/$level/netlist.tcl

read_kit
read_macro_views
read_db $::env(CHECK_DB)

set m7_share 0.95
if {[info exists ::env(CHECK_M7_SHARE)]} {
  set m7_share $::env(CHECK_M7_SHARE)
}
set failures 0

proc judge {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-26s %s" $item $detail]
  } else {
    puts [format "FAIL %-26s %s" $item $detail]
    incr failures
  }
}

# Centre of an instance, in um
proc centre {inst} {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Wire length by layer of a routed net, from its wire's paths
# Consecutive points of one path make a segment on the path's layer; a
# via moves the path to its other layer.
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode == 0 || $opcode == 1 || $opcode == 2} {
      set previous ""
      if {$opcode == 0} {
        continue
      }
    }
    if {$opcode == 4 || $opcode == 5} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set layer [[$decoder getLayer] getName]
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $length
      }
      set previous [lrange $point 0 1]
    }
  }
  return $lengths
}

lassign [pass_through_nets] crossing between
judge [expr {[llength $crossing] == 448}] wires "[llength $crossing] stage A to stage B wires"

# Stages in their bands
set boxes [floorplan_boxes]
set misplaced 0
foreach inst [unit_registers u_tx_stage_a] {
  if {![inside [centre $inst] [dict get $boxes north]]} {
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] stage_a_north "$misplaced of 448 stage A registers off the north band"
set misplaced 0
foreach inst [unit_registers u_tx_stage_b] {
  if {![inside [centre $inst] [dict get $boxes south]]} {
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] stage_b_south "$misplaced of 448 stage B registers off the south band"

# Cells between the stages stand with stage A
set misplaced 0
foreach inst $between {
  if {![inside [centre $inst] [dict get $boxes north]]} {
    incr misplaced
  }
}
judge [expr {$misplaced == 0}] cells_between_north "$misplaced of [llength $between] cells between the stages off the north band"

# No cell of the bus in a channel between tile rows
set in_channel 0
foreach inst [concat [unit_registers u_tx_stage_a] [unit_registers u_tx_stage_b] $between] {
  foreach channel {h01 h12} {
    if {[inside [centre $inst] [dict get $boxes $channel]]} {
      incr in_channel
    }
  }
}
judge [expr {$in_channel == 0}] cells_in_channels "$in_channel bus cells in the channels between tile rows"

# Wires on M7
set short 0
set routed 0
set worst 1.0
foreach net $crossing {
  set lengths [layer_lengths $net]
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  if {$total == 0} {
    continue
  }
  incr routed
  set on_m7 0
  if {[dict exists $lengths M7]} {
    set on_m7 [dict get $lengths M7]
  }
  set share [expr {double($on_m7) / $total}]
  set worst [expr {min($worst, $share)}]
  if {$share < $m7_share} {
    incr short
  }
}
judge [expr {$routed == [llength $crossing]}] wires_routed "$routed of [llength $crossing] wires routed"
judge [expr {$short == 0 && $routed > 0}] wires_on_m7 [format "%d wires under %.0f%% on M7, least share %.3f" $short [expr {100 * $m7_share}] $worst]

puts "check_pass_through: $failures items failed"
if {$failures > 0} {
  error "check_pass_through: $failures items failed"
}
