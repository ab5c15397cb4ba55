# -----------------------------------------------------------------------------
# check_channels.tcl : sdm_top outline, tile channels and pin edges
# -----------------------------------------------------------------------------
# Reads CHECK_DB (a checkpoint of the top) and holds it to the
# specification and the interface: a 2:1 die with the wide sides north and
# south, every plain channel between tiles at most 12 um wide, and every
# port on its edge. Exits with an error if any item fails or cannot be judged.

# CHECK_LEVEL names another build of the top (sdm_top_sg12, say), whose
# flow folder gives the tile views.
set level sdm_top
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set stage check_channels
set kit_corners {ss}
source flow/common/stage.tcl
source flow/$level/macros.tcl

read_kit
read_macro_views
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checked 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {ok item detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    puts [format "FAIL %-28s %s" $item $detail]
    incr failures
  }
}

# Die outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
judge [expr {abs($ratio - 2.0) <= 0.001}] die_ratio [format "%.3f x %.3f um, ratio %.4f" $width $height $ratio]
judge [expr {$width > $height}] wide_sides_north_south [format "width %.3f um over height %.3f um" $width $height]

# Tile channels
# Tiles are grouped into rows and columns of the grid by their spans. A
# channel between rows is the gap from the highest top edge of the lower
# row to the lowest bottom edge of the upper row, and likewise for
# columns, so the narrowest and the widest point of each channel count.
set channel_limit 12.0
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} {
    lappend tiles $inst
  }
}
judge [expr {[llength $tiles] == 8}] tile_count "[llength $tiles] sdm_tile instances"

# Spans of the grid along one axis: {low high} of each group of tiles
# whose spans overlap, lowest first
proc grid_spans {tiles axis} {
  set spans {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {$axis eq "x"} {
      lappend spans [list [$box xMin] [$box xMax]]
    } else {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low < [lindex $merged end 1]} {
      lassign [lindex $merged end] last_low last_high
      set merged [lreplace $merged end end [list $last_low [expr {max($last_high, $high)}] \
        [expr {min([lindex $merged end 2], $high)}] [expr {max([lindex $merged end 3], $low)}]]]
    } else {
      lappend merged [list $low $high $high $low]
    }
  }
  return $merged
}

set channels 0
foreach axis {x y} kind {columns rows} {
  set spans [grid_spans $tiles $axis]
  judge [expr {[llength $spans] == 3}] "tile_$kind" "[llength $spans] $kind of tiles"
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] low_start low_end low_least low_most
    lassign [lindex $spans $index] high_start high_end high_least high_most
    set widest [um [expr {$high_most - $low_least}]]
    set narrowest [um [expr {$high_start - $low_end}]]
    incr channels
    judge [expr {$widest <= $channel_limit && $narrowest > 0}] \
      "channel between $kind [expr {$index - 1}] and $index" \
      [format "%.3f to %.3f um" $narrowest $widest]
  }
}
judge [expr {$channels == 4}] channels_found "$channels channels between tiles"

# Pin edges
# The first pattern that matches a port gives its edge.
set edge_rules {
  sym_*     west
  dec_*     west
  llr_*     east
  tx_in*    north
  tx_out*   south
  clk_*     south
  rst_n     south
  scan_*    south
  test_mode south
  h*        south
}

proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
    }
  }
  return [lsort -unique $edges]
}

set wrong 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set wanted ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [pin_edge $bterm]
  if {$wanted eq "" || $found ne $wanted} {
    incr wrong
    if {$wrong <= 20} {
      puts "  port $name wants '$wanted', lies on '$found'"
    }
  }
}
judge [expr {$wrong == 0 && $ports > 0}] pin_edges "$wrong of $ports ports off their edge"

puts "check_channels: $checked items, $failures failed"
if {$failures > 0} {
  error "check_channels: $failures items failed"
}
