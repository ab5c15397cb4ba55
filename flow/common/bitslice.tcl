# -----------------------------------------------------------------------------
# bitslice.tcl : bit-slice register sites and their placement
# -----------------------------------------------------------------------------
# Registers are found by name, each family in columns and each bit one row
# further south. Sites keep clear of taps and of each other, snap to the
# site grid and take the row's orientation.

# Registers of one family, keyed by column and bit
proc family_registers {pattern select column_expr bit_expr} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    set captures [regexp -inline $pattern $plain]
    if {[llength $captures] == 0} {
      continue
    }
    for {set index 1} {$index < [llength $captures]} {incr index} {
      set m$index [lindex $captures $index]
    }
    if {![expr $select]} {
      continue
    }
    set key [list [expr $column_expr] [expr $bit_expr]]
    if {[dict exists $found $key]} {
      error "bitslice: $plain and [[dict get $found $key] getName] both map to column and bit $key"
    }
    dict set found $key $inst
  }
  return $found
}

# Rows by index from the north
proc rows_north_first {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set sorted {}
  foreach entry [lsort -integer -decreasing -index 0 $rows] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Occupied spans per row, from cells already placed
proc occupied_spans {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc span_free {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return 1
  }
  foreach span [dict get $spans $y] {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# Nearest free site to a wanted x in one row
# The search alternates east and west, one site at a time.
proc free_site {spans row want_x width} {
  set site_width [[$row getSite] getWidth]
  set row_x0     [[$row getBBox] xMin]
  set row_x1     [[$row getBBox] xMax]
  set y          [[$row getBBox] yMin]
  set base [expr {$row_x0 + round(double($want_x - $row_x0) / $site_width) * $site_width}]
  for {set step 0} {$step < 200} {incr step} {
    foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
      if {$x >= $row_x0 && $x + $width <= $row_x1 && [span_free $spans $y $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  error "bitslice: no free site near $want_x in row at $y"
}

# Area of each slab of the data flow
# A register belongs to the first slab whose patterns match its name; a
# logic cell to the first slab, north to south, whose registers it feeds
# through logic alone. Returns the area in um2 of each slab, in order.
proc slab_areas {slabs} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set owner [dict create]
  set areas {}
  set fronts {}

  foreach slab $slabs {
    lappend areas 0.0
    lappend fronts {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set plain [string map {\\ ""} [$inst getName]]
    for {set index 0} {$index < [llength $slabs]} {incr index} {
      set matched 0
      foreach pattern [lindex $slabs $index 1] {
        if {[string match $pattern $plain]} {
          set matched 1
        }
      }
      if {$matched} {
        dict set owner $inst $index
        lset fronts $index [concat [lindex $fronts $index] [list $inst]]
        break
      }
    }
  }

  for {set index 0} {$index < [llength $slabs]} {incr index} {
    set queue [lindex $fronts $index]
    while {[llength $queue] > 0} {
      set inst  [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      set area  [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      lset areas $index [expr {[lindex $areas $index] + $area}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        if {$net == "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[[$source getMaster] isSequential] || [dict exists $owner $source]} {
            continue
          }
          dict set owner $source $index
          lappend queue $source
        }
      }
    }
  }
  return $areas
}

# Band rows from the slabs
# Returns {band first_row} for each band: the band is centred on the south
# edge of its slab, at the share of the core height that the slabs north of
# that edge take of the cell area.
proc band_rows {bands slabs areas row_count bits tier_gap families} {
  set total [tcl::mathop::+ {*}$areas]
  set rows  {}
  foreach band $bands {
    lassign $band name slab inner
    set slab_index [lsearch -index 0 $slabs $slab]
    if {$slab_index < 0} {
      error "bitslice: band $name names no slab $slab"
    }
    set north [tcl::mathop::+ {*}[lrange $areas 0 $slab_index]]
    set edge_row [expr {round($north / $total * $row_count)}]
    set tiers 1
    foreach family $families {
      if {[lindex $family 1] eq $name} {
        set tiers [expr {max($tiers, [lindex $family 4])}]
      }
    }
    set height [expr {$tiers * $bits + ($tiers - 1) * $tier_gap}]
    set first  [expr {max(0, min($row_count - $height, $edge_row - $height / 2))}]
    lappend rows [list $name $first]
  }
  return $rows
}

# Site assignment
# Returns records {family column bit inst x y orient}, all in database units.
proc assign_bitslice_sites {families bands band_first_rows bits tier_gap} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set rows   [rows_north_first]
  set spans  [occupied_spans]
  set sites  {}

  foreach family $families {
    lassign $family name band side columns tiers pitch pattern select column_expr bit_expr
    set band_entry [lsearch -inline -index 0 $bands $band]
    lassign $band_entry band slab inner
    set first_row [lindex [lsearch -inline -index 0 $band_first_rows $band] 1]
    set registers [family_registers $pattern $select $column_expr $bit_expr]
    set expected  [expr {$columns * $bits}]
    if {[dict size $registers] != $expected} {
      error "bitslice: family $name has [dict size $registers] registers, $expected expected"
    }

    set per_tier   [expr {$columns / $tiers}]
    set pitch_dbu  [expr {round($pitch * $dbu)}]
    set inner_dbu  [expr {round($inner * $dbu)}]

    dict for {key inst} $registers {
      lassign $key column bit
      if {$column < 0 || $column >= $columns || $bit < 0 || $bit >= $bits} {
        error "bitslice: [$inst getName] maps outside family $name"
      }
      set tier     [expr {$column / $per_tier}]
      set position [expr {$column % $per_tier}]
      set width    [[$inst getMaster] getWidth]
      set step     [expr {$position * $pitch_dbu}]
      switch $side {
        west   { set x [expr {$centre - $inner_dbu - $step - $width}] }
        east   { set x [expr {$centre + $inner_dbu + $step}] }
        centre { set x [expr {$centre - $per_tier * $pitch_dbu / 2 + $step + ($pitch_dbu - $width) / 2}] }
        default { error "bitslice: side $side of family $name" }
      }
      set row [lindex $rows [expr {$first_row + $tier * ($bits + $tier_gap) + $bit}]]
      set x [free_site $spans $row $x $width]
      set y [[$row getBBox] yMin]
      dict lappend spans $y [list $x [expr {$x + $width}]]
      lappend sites [list $name $column $bit $inst $x $y [$row getOrient]]
    }
  }
  return $sites
}

# Sites file
# One line a register: family, column, bit, x and y in um, orientation, name.
proc write_bitslice_sites {sites file_name} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $file_name w]
  puts $file "# family column bit x_um y_um orient instance"
  foreach site $sites {
    lassign $site family column bit inst x y orient
    puts $file [format "%-6s %3d %2d %9.3f %9.3f %-3s %s" $family $column $bit \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [$inst getName]]
  }
  close $file
}

# Placement, fixed (FIRM in the database, FIXED in DEF)
proc place_bitslice_sites {sites} {
  foreach site $sites {
    lassign $site family column bit inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Sites file reader, for checks
proc read_bitslice_sites {file_name} {
  set sites {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lappend sites $line
  }
  close $file
  return $sites
}
