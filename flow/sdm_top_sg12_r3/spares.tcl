# -----------------------------------------------------------------------------
# spares.tcl : sdm_top_sg12_r3 spare gates for metal-only ECOs
# -----------------------------------------------------------------------------

# Home box of a group, in um
# A band or the LLR slot above its SRAMs, or the rows above a lane's tile,
# where its feeders stand. Each is kept clear of the macro halos and the
# die edge by spare_home_margin.
proc spare_home_box {home} {
  global spare_home_margin lane_slots
  set boxes [floorplan_boxes]
  set grid [tile_grid]
  lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
  if {[regexp {^above_tile([0-9]+)$} $home -> lane]} {
    lassign [dict get $lane_slots $lane] column row
    set x0 [dict get $grid col_x0 $column]
    set x1 [dict get $grid col_x1 $column]
    set y0 [dict get $grid row_y1 $row]
    set y1 [expr {$row == 2 ? $die_y1 : [dict get $grid row_y0 [expr {$row + 1}]]}]
    set box [list $x0 $y0 $x1 $y1]
  } elseif {$home eq "llr_top"} {
    lassign [dict get $boxes llr] x0 y0 x1 y1
    set top $y0
    foreach inst [instances_of_master fakeregfile_128x64] {
      set top [expr {max($top, [lindex [inst_box_um $inst] 3])}]
    }
    set box [list $x0 $top $x1 $y1]
  } else {
    set box [dict get $boxes $home]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $spare_home_margin}] [expr {$y0 + $spare_home_margin}] \
               [expr {$x1 - $spare_home_margin}] [expr {$y1 - $spare_home_margin}]]
}

# Centre of one part of a unit's placed cells, in um
# The unit's cells are sorted by x and cut into equal parts, so that a
# unit with several groups gets one beside each stretch of it.
proc unit_part_centre {unit part parts} {
  set points {}
  foreach inst [unit_instances $unit] {
    lassign [inst_box_um $inst] x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  if {[llength $points] < $parts} {
    error "spares: unit $unit has [llength $points] cells for $parts groups"
  }
  set points [lsort -real -index 0 $points]
  set size [expr {[llength $points] / $parts}]
  set first [expr {$part * $size}]
  set last [expr {$part == $parts - 1 ? [llength $points] - 1 : $first + $size - 1}]
  set sum_x 0.0
  set sum_y 0.0
  foreach point [lrange $points $first $last] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [expr {$last - $first + 1}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group box: spare_box_size around the centre, moved inside the home box
# Its corner stands on the tile steps in x and on a row edge in y, the
# nearest such place that keeps the box inside the home.
proc spare_group_box {centre home_box} {
  global spare_box_size tile_step_x
  lassign $centre x y
  lassign $spare_box_size width height
  lassign $home_box hx0 hy0 hx1 hy1
  set x0 [snap_inside [expr {$x - $width / 2.0}] $hx0 [expr {$hx1 - $width}] $tile_step_x]
  set y0 [snap_inside [expr {$y - $height / 2.0}] $hy0 [expr {$hy1 - $height}] 0.270]
  if {$x0 eq "" || $y0 eq ""} {
    error "spares: home box $home_box holds no group box of $spare_box_size on the steps"
  }
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# Step multiple nearest a value within [low, high], or "" if none
proc snap_inside {value low high step} {
  set first [snap_up $low $step]
  set last [snap_down $high $step]
  if {$first > $last + 1e-6} {
    return ""
  }
  set snapped [expr {round($value / $step) * $step}]
  return [expr {min(max($snapped, $first), $last)}]
}

# Row that holds a y in um, with its orientation
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[to_dbu $y] >= [$box yMin] && [to_dbu $y] < [$box yMax]} {
      return $row
    }
  }
  error "spares: no row at y $y um"
}

# Cells of a group in two rows across the box's middle, on the site grid
# The detailed placer then legalizes them with the rest.
proc seed_group {instances box} {
  lassign $box x0 y0 x1 y1
  set site [expr {[to_dbu 0.054]}]
  set middle [expr {($y0 + $y1) / 2.0}]
  set rows [list [row_at [expr {$middle - 0.135}]] [row_at [expr {$middle + 0.135}]]]
  set half [expr {([llength $instances] + 1) / 2}]
  set index 0
  foreach inst $instances {
    set row [lindex $rows [expr {$index < $half ? 0 : 1}]]
    if {$index == 0 || $index == $half} {
      set x [expr {[to_dbu [expr {($x0 + $x1) / 2.0}]] - [to_dbu 2.0]}]
      set x [expr {($x / $site) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr index
  }
}

# Create every group, after global placement
# Each gate's inputs are tied low by the group's tie cells, one tie for
# every spare_gates_per_tie gates, and its outputs stay open. Gates, ties
# and tie nets are dont_touch, so that repair neither sizes, buffers nor
# removes them. Each group also gets one spare flop (DR-14), with D on
# the group's first tie, SE on scan_en and its clock pin on its group's
# domain, so that the chains take it in by place like any other flop.
# The flop stays free of dont_touch until the tree is built, since a
# dont_touch flop stops the tree builder (release 1.2); the tree stage
# takes its clock pin off while the tree is built, joins it to a leaf
# and only then marks it. Returns the groups as a dict:
# name {unit home box gates ties flops}.
proc create_spare_groups {} {
  global spare_groups spare_masters spare_tie_master spare_gates_per_tie
  global spare_flop_master spare_flop_domains
  set block [ord::get_db_block]
  set groups [dict create]
  foreach {name unit home part parts} $spare_groups {
    set home_box [spare_home_box $home]
    set box [spare_group_box [unit_part_centre $unit $part $parts] $home_box]
    set gates {}
    set ties {}
    set tie_net "NULL"
    set index 0
    foreach master_name $spare_masters {
      if {$index % $spare_gates_per_tie == 0} {
        set tie_name spare_${name}_tie[llength $ties]
        set tie [odb::dbInst_create $block [master_named $spare_tie_master] $tie_name]
        set tie_net [odb::dbNet_create $block ${tie_name}_net]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend ties $tie
      }
      set gate [odb::dbInst_create $block [master_named $master_name] spare_${name}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend gates $gate
      incr index
    }
    set flop [create_spare_flop $name $index [lindex $ties 0]]
    seed_group [concat $ties $gates [list $flop]] $box
    foreach inst [concat $ties $gates] {
      set_dont_touch [get_cells [$inst getName]]
    }
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
      }
    }
    dict set groups $name [list $unit $home $box $gates $ties [list $flop]]
  }
  return $groups
}

# Domain of a group's spare flop: clk_fab beside the AHB-Lite slave,
# clk_core elsewhere
proc spare_flop_domain {group} {
  global spare_flop_domains
  if {[dict exists $spare_flop_domains $group]} {
    return [dict get $spare_flop_domains $group]
  }
  return clk_core
}

# One spare flop of a group, named as its gates are, with D on the
# group's first tie, SE on scan_en and CLK on its domain's clock port.
# SI and QN are left to the chain stitching.
proc create_spare_flop {group index tie} {
  global spare_flop_master
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [master_named $spare_flop_master] spare_${group}_$index]
  set tie_net "NULL"
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    error "spares: [$tie getName] drives no net"
  }
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect [port_net scan_en]
  [$flop findITerm CLK] connect [port_net [spare_flop_domain $group]]
  return $flop
}

# Spare flops of the layout, by name
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Join each spare flop's clock pin to the nearest leaf of its domain once
# the tree is built, then mark it dont_touch. A leaf is a clock net that
# a buffer drives, whose register pins all take the same clock port and
# no clock gate, and that has room under the fanout cap. Returns the
# count of flops joined; a flop with no such leaf stops the stage.
proc join_spare_flop_clocks {flops fanout_cap} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] >= $fanout_cap} {
      continue
    }
    set ports {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDFH* [[$sink getMaster] getName]]} {
        lappend ports [source_port $net]
      }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] != 1 || [clock_gates_above $net] ne ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $net [lindex $ports 0] $x $y]
  }
  set joined 0
  foreach flop $flops {
    set group [regsub {^spare_(.+)_[0-9]+$} [$flop getName] {\1}]
    set domain [spare_flop_domain $group]
    lassign [$flop getLocation] fx fy
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net port x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$port eq $domain && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no leaf of $domain for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    set_dont_touch [get_cells [$flop getName]]
    puts [format "spares: %s on %s leaf %s, %.1f um" [$flop getName] $domain [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr joined
  }
  return $joined
}

# Hold each group where the legalizer put it
# A spare outside its box stops the stage. The cells are then fixed, so
# that later legalizing leaves them in place.
proc fix_spare_groups {groups} {
  dict for {name group} $groups {
    lassign $group unit home box gates ties flops
    foreach inst [concat $gates $ties $flops] {
      if {![spare_in_box $inst $box]} {
        error [format "spares: %s at %s is outside its group box %s" \
          [$inst getName] [inst_box_um $inst] $box]
      }
      $inst setPlacementStatus FIRM
    }
  }
}

proc spare_in_box {inst box} {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 >= $bx0 - 1e-6 && $x1 <= $bx1 + 1e-6 && $y0 >= $by0 - 1e-6 && $y1 <= $by1 + 1e-6}]
}

# Plan of the groups, for the spare check
# One line a group (its unit, home and box in um) and one a cell.
proc write_spare_plan {groups path} {
  set out [open $path w]
  puts $out "# group NAME UNIT HOME X0 Y0 X1 Y1 (um); gate or tie INSTANCE MASTER GROUP"
  dict for {name group} $groups {
    lassign $group unit home box gates ties flops
    puts $out [format "group %-12s %-20s %-12s %s" $name $unit $home \
      [join [lmap value $box {format %.3f $value}] " "]]
    foreach inst $gates {
      puts $out [format "gate  %-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $name]
    }
    foreach inst $ties {
      puts $out [format "tie   %-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $name]
    }
    foreach inst $flops {
      puts $out [format "flop  %-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $name]
    }
  }
  close $out
}

# List of the spare gates with their sites, from the current layout
# Columns: instance, master, x and y of the lower left corner in um, group.
# A gate or tie that has lost its dont_touch stops the stage.
proc write_spare_list {path {flops_marked 1}} {
  set out [open $path w]
  puts $out [format "# %-24s %-22s %9s %9s %s" instance master x_um y_um group]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    if {![$inst isDoNotTouch] && !($is_flop && !$flops_marked)} {
      error "spares: [$inst getName] is no longer dont_touch"
    }
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group]} {
      continue
    }
    lassign [inst_box_um $inst] x0 y0
    puts $out [format "%-26s %-22s %9.3f %9.3f %s" [$inst getName] \
      [[$inst getMaster] getName] $x0 $y0 $group]
    incr count
  }
  close $out
  puts "spares: $count spare gates listed in $path"
  return $count
}
