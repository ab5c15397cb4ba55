# -----------------------------------------------------------------------------
# pins.tcl : signal pins by group along the north and south edges
# -----------------------------------------------------------------------------
# Pins stand on vertical tracks of pin_layer at the die edge. A pin that would
# sit over a vertical power strap moves east past the strap pair, so that its
# wire can drop straight into the core.

# Port list of a group
# sym_in[0:5] stands for sym_in[0] to sym_in[5], in that order.
proc expand_ports {items} {
  set ports {}
  foreach item $items {
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $item -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $item
    }
  }
  return $ports
}

# Vertical strap pairs of the power grid
# Spans in um, as the power grid stage centres them on the core.
proc strap_spans {core_x0 core_x1} {
  global strap_m5_width strap_m5_spacing strap_m5_pitch
  set offset [centred_strap_offset [expr {$core_x1 - $core_x0}] $strap_m5_pitch $strap_m5_width $strap_m5_spacing]
  set pair   [expr {2 * $strap_m5_width + $strap_m5_spacing}]
  set spans  {}
  set first  [expr {$core_x0 + $offset - $strap_m5_width / 2.0}]
  for {set x $first} {$x + $pair <= $core_x1 + 0.001} {set x [expr {$x + $strap_m5_pitch}]} {
    lappend spans [list $x [expr {$x + $pair}]]
  }
  return $spans
}

# Track snapping
# To the nearest track, or with direction up to the nearest at or east of x.
proc snap_to_track {x layer_name {direction nearest}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set best  ""
  foreach track [$grid getGridX] {
    set track_x [expr {double($track) / $dbu}]
    if {$direction eq "up" && $track_x < $x - 1e-6} {
      continue
    }
    if {$best eq "" || abs($track_x - $x) < abs($best - $x)} {
      set best $track_x
    }
  }
  return $best
}

# Positions are compared to a nanometre, since tracks and straps are.
proc clear_of_straps {x spans clearance} {
  foreach span $spans {
    lassign $span low high
    if {$x > $low - $clearance + 0.001 && $x < $high + $clearance - 0.001} {
      return [expr {$high + $clearance}]
    }
  }
  return $x
}

# Track clear of the straps
# A pin over a strap pair moves to the first track east of it.
proc free_track_x {x spans clearance} {
  global pin_layer
  set x [snap_to_track $x $pin_layer]
  for {set step 0} {$step < 8} {incr step} {
    set cleared [clear_of_straps $x $spans $clearance]
    if {abs($cleared - $x) < 0.001} {
      return $x
    }
    set x [snap_to_track $cleared $pin_layer up]
  }
  error "pins: no track clear of the straps near $x um"
}

# Placement of every group
proc place_pin_groups {groups die_width die_height} {
  global pin_layer pin_length pin_pitch
  set core      [[ord::get_db_block] getCoreArea]
  set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
  set spans     [strap_spans [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
  set clearance 0.06
  set placed    {}

  foreach group $groups {
    lassign $group edge centre items
    set ports [expand_ports $items]
    set count [llength $ports]
    set first [expr {$centre * $die_width - ($count - 1) * $pin_pitch / 2.0}]
    set y [expr {$edge eq "north" ? $die_height - $pin_length / 2.0 : $pin_length / 2.0}]

    for {set index 0} {$index < $count} {incr index} {
      set port [lindex $ports $index]
      if {[get_ports -quiet $port] eq ""} {
        error "pins: no port $port"
      }
      set x [free_track_x [expr {$first + $index * $pin_pitch}] $spans $clearance]
      place_pin -pin_name $port -layer $pin_layer -location [list $x $y] \
        -pin_size [list 0.024 $pin_length]
      lappend placed [list $edge $x $port]
    }
  }

  # Order along each edge
  # Groups must not interleave, or the interface's pin order breaks.
  foreach edge {north south} {
    set previous ""
    foreach entry $placed {
      lassign $entry pin_edge x port
      if {$pin_edge ne $edge} {
        continue
      }
      if {$previous ne "" && $x <= $previous + 0.1} {
        error "pins: $port at $x um is not east of the pin before it ($previous um)"
      }
      set previous $x
    }
  }

  # Every port placed
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pins: port [$bterm getName] has no pin"
    }
  }
}
