# -----------------------------------------------------------------------------
# geometry.tcl : tile slots, bands and channels of the top
# -----------------------------------------------------------------------------

# Tile slot of each lane, {column row}, row 0 south
# Lanes run in reading order from the north-west corner, so the west
# edge carries lanes 0 to 7 from north to south. Slot (2, 1) is the LLR
# buffer's, beside the east band and the LLR pins.
set lane_slots {
  0 {0 2}  1 {1 2}  2 {2 2}
  3 {0 1}  4 {1 1}
  5 {0 0}  6 {1 0}  7 {2 0}
}
set llr_slot {2 1}

# Database units
proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

# Snap a length in um to a step, upwards
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances of a master, sorted by name
proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# Name with every number padded, so that u_tile10 sorts after u_tile9
proc natural_key {name} {
  set key ""
  foreach {all text digits} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text
    if {$digits ne ""} {
      append key [format %06d [scan $digits %d]]
    }
  }
  return $key
}

# Lane number of a tile instance (u_tile<i>)
proc tile_lane {inst} {
  if {![regexp {u_tile([0-9]+)$} [$inst getName] -> lane]} {
    error "geometry: tile instance [$inst getName] has no lane number"
  }
  return $lane
}

# Box {x0 y0 x1 y1} in um of a placed instance
proc inst_box_um {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box_um {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
}

# Column and row spans of the placed tiles
# Returns a dict: col_x0 {c x}, col_x1, row_y0, row_y1.
proc tile_grid {} {
  global lane_slots
  set spans [dict create]
  foreach inst [instances_of_master sdm_tile] {
    lassign [dict get $lane_slots [tile_lane $inst]] column row
    lassign [inst_box_um $inst] x0 y0 x1 y1
    dict set spans col_x0 $column $x0
    dict set spans col_x1 $column $x1
    dict set spans row_y0 $row $y0
    dict set spans row_y1 $row $y1
  }
  return $spans
}

# Named boxes of the floorplan, from the die and the placed tiles
# Bands: north and south span the die; west and east lie between them.
# Channels: h01 and h12 between tile rows, v01 and v12 between columns.
proc floorplan_boxes {} {
  global llr_slot
  lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
  set grid [tile_grid]
  set c0 [dict get $grid col_x0 0]
  set c0e [dict get $grid col_x1 0]
  set c1 [dict get $grid col_x0 1]
  set c1e [dict get $grid col_x1 1]
  set c2 [dict get $grid col_x0 2]
  set c2e [dict get $grid col_x1 2]
  set r0 [dict get $grid row_y0 0]
  set r0e [dict get $grid row_y1 0]
  set r1 [dict get $grid row_y0 1]
  set r1e [dict get $grid row_y1 1]
  set r2 [dict get $grid row_y0 2]
  set r2e [dict get $grid row_y1 2]

  set boxes [dict create]
  dict set boxes north [list $die_x0 $r2e $die_x1 $die_y1]
  dict set boxes south [list $die_x0 $die_y0 $die_x1 $r0]
  dict set boxes west  [list $die_x0 $r0 $c0 $r2e]
  dict set boxes east  [list $c2e $r0 $die_x1 $r2e]
  dict set boxes h01   [list $c0 $r0e $c2e $r1]
  dict set boxes h12   [list $c0 $r1e $c2e $r2]
  dict set boxes v01   [list $c0e $r0 $c1 $r2e]
  dict set boxes v12   [list $c1e $r0 $c2 $r2e]

  # Tile slots, the LLR buffer's included
  set col_x0 [list $c0 $c1 $c2]
  set col_x1 [list $c0e $c1e $c2e]
  set row_y0 [list $r0 $r1 $r2]
  set row_y1 [list $r0e $r1e $r2e]
  foreach column {0 1 2} {
    foreach row {0 1 2} {
      dict set boxes slot_${column}_${row} [list \
        [lindex $col_x0 $column] [lindex $row_y0 $row] \
        [lindex $col_x1 $column] [lindex $row_y1 $row]]
    }
  }
  dict set boxes llr [dict get $boxes slot_[lindex $llr_slot 0]_[lindex $llr_slot 1]]
  return $boxes
}

# Width of each plain channel, for reports and checks
proc channel_widths {} {
  set boxes [floorplan_boxes]
  set widths [dict create]
  foreach name {h01 h12} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    dict set widths $name [expr {$y1 - $y0}]
  }
  foreach name {v01 v12} {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    dict set widths $name [expr {$x1 - $x0}]
  }
  return $widths
}

# Standard cells of a unit, found by the instance name's first levels
# A flat netlist keeps the unit in a register's name (u_lane0.u_feed.r2),
# a hierarchical one in the path (u_lane0/u_feed/r2). Both forms are
# taken; units are written with dots.
proc unit_instances {unit} {
  set found {}
  set prefix "$unit."
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {/ . \\ ""} [$inst getName]]
    if {[string range $name 0 [expr {$length - 1}]] ne $prefix} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Instances whose names, with dots for separators, start with a pattern
proc registers_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$pattern" [string map {/ . \\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Cell area in um2 of a list of instances, plain flops at their scan
# twin's size
proc scanned_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Cell area in um2 of a list of instances
proc instances_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Region boxes of each unit group, from the placed tiles
# A lane's feeders (u_feed, R2) take a strip above its tile, at the
# tile's inputs, and its returns (u_return, R11 and L1) a strip below
# it, at the outputs. The bands' groups take
# what their band leaves beside those strips. Channels between columns
# and the middle of each channel between rows stay open to every cell.
proc region_boxes {strip} {
  global lane_slots
  set boxes [floorplan_boxes]
  lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
  set grid [tile_grid]
  set regions [dict create]

  foreach {lane slot} $lane_slots {
    lassign $slot column row
    set x0 [dict get $grid col_x0 $column]
    set x1 [dict get $grid col_x1 $column]
    set top [dict get $grid row_y1 $row]
    set bottom [dict get $grid row_y0 $row]
    dict set regions u_lane$lane.u_feed [list [list $x0 $top $x1 [expr {$top + $strip}]]]
    dict set regions u_lane$lane.u_return [list [list $x0 [expr {$bottom - $strip}] $x1 $bottom]]
  }

  lassign [dict get $boxes north] x0 y0 x1 y1
  dict set regions north [list [list $x0 [expr {$y0 + $strip}] $x1 $y1]]
  lassign [dict get $boxes south] x0 y0 x1 y1
  dict set regions south [list [list $x0 $y0 $x1 [expr {$y1 - $strip}]]]
  dict set regions west [list [dict get $boxes west]]
  dict set regions east [list [dict get $boxes east]]
  dict set regions llr [list [dict get $boxes llr]]
  return $regions
}

# Share of each region's cells that stand inside its boxes
proc report_region_adherence {path} {
  set out [open $path w]
  puts $out [format "%-20s %6s %6s %7s" region cells inside share]
  foreach region [[ord::get_db_block] getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cells 0
    set inside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach area $boxes {
          lassign $area x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr inside
            break
          }
        }
      }
    }
    set share [expr {$cells > 0 ? 100.0 * $inside / $cells : 0.0}]
    puts $out [format "%-20s %6d %6d %6.1f%%" [$region getName] $cells $inside $share]
  }
  close $out
  puts [read_file $path]
}

# Regions and their groups taken away, cells staying where they stand
proc remove_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
