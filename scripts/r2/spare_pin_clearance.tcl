# -----------------------------------------------------------------------------
# spare_pin_clearance.tcl : other nets' wiring over the free spare gates' pins
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with
# CLEAR_DB (a routed database), CLEAR_SPARES (its spare list: instance,
# master, x, y, group) and CLEAR_OUT (the report) in the environment.
#
# A metal-only ECO reaches a spare gate's pin from M2 through a V1 cut.
# For each signal pin of each free spare gate (flops aside) the script
# counts:
#   1. foreign shapes: M2 or V1 shapes of other nets that overlap the
#      pin's M1 shapes grown by one M2 spacing (18 nm); the pin's own
#      net (a tie net on inputs) is not foreign, since the ECO cuts it;
#   2. access points: places on the pin's M1 shapes where an M2 track
#      crosses with room for a V1 and its M2 enclosure, and how many of
#      them no foreign M2 or V1 shape comes within one spacing of.
# A pin is clear when it has no foreign shape. Shapes of other spares' tie
# nets are counted, and also given apart, since a spare group's own ties
# cross its gates. The report lists every pin.
# Exit status 1 when a pin is not clear, and when the list or database
# cannot be read (a spare missing, a pin without an M1 shape, no M2
# track), so that nothing unread counts as clear.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_pin_clearance: $name is not set"
  }
  return $::env($name)
}

# Spare gates of the list; a flop (a master with a clock pin) is left out,
# since its pins are wired to the tree, the chain and scan_en by design.
proc read_spare_list {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
      error "spare_pin_clearance: unparsed line in $path: $line"
    }
    lappend names [lindex $fields 0] [lindex $fields 4]
  }
  close $handle
  if {[llength $names] == 0} {
    error "spare_pin_clearance: no spare in $path"
  }
  return $names
}

proc is_flop {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CK}} {
      return 1
    }
  }
  return 0
}

# A gate is free when its output drives nothing: no net, or a net with no
# other pin and no port.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

# M1 boxes of a pin in block coordinates
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box d} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $d}] [expr {$y0 - $d}] [expr {$x1 + $d}] [expr {$y1 + $d}]]
}

# M2 and V1 shapes of every routed signal net whose wire reaches one of
# the windows: a list of {net layer x0 y0 x1 y1}. Vias are taken apart
# into their layers' boxes.
proc collect_shapes {block windows} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    set wire_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set near 0
    foreach window $windows {
      if {[overlaps $wire_box $window]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$shape getViaXY]
        set vx [lindex $origin 0]
        set vy [lindex $origin 1]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M2 V1}} {
            continue
          }
          lappend shapes [list $name $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M2 V1}} {
          continue
        }
        lappend shapes [list $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# M2 track positions (y) of the block
proc m2_tracks {block tech} {
  set grid [$block findTrackGrid [$tech findLayer M2]]
  if {$grid eq "NULL"} {
    error "spare_pin_clearance: no M2 track grid"
  }
  set tracks [$grid getGridY]
  if {[llength $tracks] == 0} {
    error "spare_pin_clearance: the M2 track grid is empty"
  }
  return $tracks
}

# Access points on one M1 box: each M2 track whose wire (18 nm wide) fits
# inside the box's height, at the box's centre in x.
proc access_points {box tracks} {
  lassign $box x0 y0 x1 y1
  set points {}
  set x [expr {($x0 + $x1) / 2}]
  foreach y $tracks {
    if {$y - 9 >= $y0 && $y + 9 <= $y1} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc main {} {
  set db_path     [setting CLEAR_DB]
  set spares_path [setting CLEAR_SPARES]
  set out_path    [setting CLEAR_OUT]
  read_db $db_path
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set tracks [m2_tracks $block $tech]
  set spacing 18

  # Free gates and their pins
  set pins {}
  set windows {}
  set gates 0
  foreach {name group} [read_spare_list $spares_path] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare_pin_clearance: spare $name is not in $db_path"
    }
    if {[is_flop [$inst getMaster]] || ![is_free $inst]} {
      continue
    }
    incr gates
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set boxes [pin_boxes $iterm]
      if {[llength $boxes] == 0} {
        error "spare_pin_clearance: $name/[[$iterm getMTerm] getName] has no M1 shape"
      }
      set net [$iterm getNet]
      set own [expr {$net eq "NULL" ? "" : [$net getName]}]
      lappend pins [list $group $name [[$iterm getMTerm] getName] $own $boxes]
      foreach box $boxes {
        lappend windows [grow $box 500]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "spare_pin_clearance: no free spare gate in $spares_path"
  }

  set shapes [collect_shapes $block $windows]

  # Each pin against the shapes of other nets
  set report [open $out_path w]
  puts $report "# Free spare gates' pins and other nets' M2/V1 wiring; written by scripts/r2/spare_pin_clearance.tcl"
  puts $report "# database $db_path"
  puts $report [format "# %-12s %-24s %-4s %-8s %-8s %-6s %s" group instance pin foreign points free foreign_nets]
  set clear 0
  set design_clear 0
  set with_access 0
  set blocked_pins 0
  foreach pin $pins {
    lassign $pin group name pin_name own boxes
    set foreign 0
    set design_foreign 0
    set foreign_nets {}
    set points 0
    set free_points 0
    foreach box $boxes {
      set zone [grow $box $spacing]
      foreach item $shapes {
        set net [lindex $item 0]
        if {$net eq $own} {
          continue
        }
        if {[overlaps $zone [lrange $item 2 5]]} {
          incr foreign
          if {![string match spare_* $net]} {
            incr design_foreign
          }
          if {$net ni $foreign_nets} {
            lappend foreign_nets $net
          }
        }
      }
      foreach point [access_points $box $tracks] {
        incr points
        lassign $point x y
        # V1 with its M2 enclosure (27 nm each way along the track, 9 nm
        # across), grown by one spacing
        set keep [list [expr {$x - 27 - $spacing}] [expr {$y - 9 - $spacing}] \
                       [expr {$x + 27 + $spacing}] [expr {$y + 9 + $spacing}]]
        set taken 0
        foreach item $shapes {
          if {[lindex $item 0] ne $own && [overlaps $keep [lrange $item 2 5]]} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          incr free_points
        }
      }
    }
    if {$points == 0} {
      error "spare_pin_clearance: $name/$pin_name has no M2 track across its M1 shapes"
    }
    if {$foreign == 0} {
      incr clear
    }
    if {$design_foreign == 0} {
      incr design_clear
    }
    if {$free_points > 0} {
      incr with_access
    } else {
      incr blocked_pins
    }
    puts $report [format "  %-12s %-24s %-4s %-8d %-8d %-6d %s" $group $name $pin_name \
                    $foreign $points $free_points [join $foreign_nets ,]]
  }
  set total [llength $pins]
  set summary "spare pins: $gates free gates, $total signal pins; $clear clear of other nets' M2/V1; $design_clear clear of all but other spares' ties; $with_access with a free access point; $blocked_pins with none"
  puts $report "# $summary"
  close $report
  puts $summary
  if {$clear != $total} {
    puts "FAIL [expr {$total - $clear}] of $total free spare pins have other nets' wiring over them ($out_path)"
    exit 1
  }
  puts "PASS every free spare pin is clear of other nets' wiring"
}

if {[catch {main} message]} {
  puts "FAIL $message"
  exit 1
}
