# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with CHECK_LEVEL
# and CHECK_STAGE (or CHECK_DB) in the environment. Reads the level's
# settings and targets, checks each item and exits 1 if any fails.

set level     $::env(CHECK_LEVEL)
set stage     $::env(CHECK_STAGE)
set build_dir build/$level
set db_file   $build_dir/$stage.odb
set run_name  $stage
if {[info exists ::env(CHECK_DB)]} {
  set db_file  $::env(CHECK_DB)
  set run_name [file rootname [file tail $db_file]]
}

source flow/$level/settings.tcl
source flow/$level/targets.tcl
source flow/common/kit.tcl
source flow/common/pins.tcl
read_db $db_file

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set passed 0
set failed 0
set report [open $build_dir/reports/check_floorplan_$run_name.rpt w]

proc verdict {name ok text} {
  global passed failed report
  set word [expr {$ok ? "PASS" : "FAIL"}]
  set line [format "%-4s %-22s %s" $word $name $text]
  puts $line
  puts $report $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

# A target that a level leaves empty is not judged, and says so
proc skipped {name reason} {
  global report
  set line [format "%-4s %-22s %s" SKIP $name $reason]
  puts $line
  puts $report $line
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($die_ratio - $target_aspect_ratio) <= $target_aspect_tolerance}] \
  [format "die %.3f x %.3f um, ratio %.4f; core %.3f x %.3f um, ratio %.4f" \
    [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

# Utilization
# Cells and taps over the core, without fill and decap. Before the tree and
# hold repair the layout may only stay under the band; once routed it must
# round to the target.
if {$target_utilization eq ""} {
  skipped utilization "no utilization target for $level"
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  set low  [expr {$target_utilization - $target_utilization_step}]
  set high [expr {$target_utilization + $target_utilization_step}]
  if {[regexp {^(finish|final)} [file tail $db_file]] || $stage eq "finish"} {
    set ok [expr {$utilization >= $low && $utilization < $high}]
    set rule [format "within %.3f to %.3f" $low $high]
  } else {
    set ok [expr {$utilization < $high}]
    set rule [format "under %.3f before the tree" $high]
  }
  verdict utilization $ok [format "%.4f, %s" $utilization $rule]

  set outline_file $build_dir/reports/floorplan_outline.rpt
  if {[file exists $outline_file] && [regexp {planned utilization\s+([0-9.]+)} [exec cat $outline_file] -> planned]} {
    verdict utilization_plan [expr {$planned >= $low && $planned < $high}] [format "planned %.4f" $planned]
  } else {
    verdict utilization_plan 0 "no planned utilization in $outline_file"
  }
}

# Keep-outs
# No cell may stand in the margin between core and die.
set margin [expr {round($target_keepout_margin * $dbu)}]
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] + $margin || [$box xMax] > [$die xMax] - $margin ||
      [$box yMin] < [$die yMin] + $margin || [$box yMax] > [$die yMax] - $margin} {
    lappend outside [$inst getName]
  }
}
verdict keepout_margin [expr {[llength $outside] == 0}] \
  "[llength $outside] cells within $target_keepout_margin um of the die edge [lrange $outside 0 4]"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set wanted ""
  foreach entry $target_macros {
    lassign $entry pattern orient
    if {[string match $pattern [$inst getName]]} {
      set wanted $orient
    }
  }
  if {$wanted eq "" || [$inst getOrient] ne $wanted} {
    lappend macro_faults "[$inst getName]:[$inst getOrient]"
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros; faults: $macro_faults"

# Pins
proc pin_shape {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm == "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# Pin layer of an edge
# target_pin_layers (edge to layer) may give each edge its own layer.
proc edge_layer {edge} {
  global target_pin_layer target_pin_layers
  if {[info exists target_pin_layers] && [dict exists $target_pin_layers $edge]} {
    return [dict get $target_pin_layers $edge]
  }
  return $target_pin_layer
}

proc on_edge {edge x0 y0 x1 y1} {
  global die
  switch $edge {
    north { return [expr {$y1 == [$die yMax]}] }
    south { return [expr {$y0 == [$die yMin]}] }
    west  { return [expr {$x0 == [$die xMin]}] }
    east  { return [expr {$x1 == [$die xMax]}] }
  }
}

# Pins by edge
# target_pins_EDGE lists ports in order along the edge; the optional
# target_pins_EDGE_any lists ports held to the edge and layer in any order.
set listed   {}
set edge_of  [dict create]
foreach edge {north south west east} {
  set ordered [expand_ports [set target_pins_$edge]]
  set free    {}
  if {[info exists target_pins_${edge}_any]} {
    set free [expand_ports [set target_pins_${edge}_any]]
  }
  set layer_wanted [edge_layer $edge]
  set faults   {}
  set previous ""
  foreach port [concat $ordered $free] {
    lappend listed $port
    dict set edge_of $port $edge
    set shape [pin_shape $port]
    if {$shape eq ""} {
      lappend faults "$port:no_pin"
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {![on_edge $edge $x0 $y0 $x1 $y1]} {
      lappend faults "$port:off_edge"
    }
    if {$layer ne $layer_wanted} {
      lappend faults "$port:$layer"
    }
    if {[lsearch -exact $ordered $port] < 0} {
      continue
    }
    set position [expr {($edge eq "north" || $edge eq "south") ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$previous ne "" && $position <= $previous} {
      lappend faults "$port:order"
    }
    set previous $position
  }
  if {[llength $ordered] + [llength $free] > 0} {
    verdict pins_$edge [expr {[llength $faults] == 0}] \
      "[llength $ordered] pins in order, [llength $free] in any order; faults: [lrange $faults 0 9]"
  }
}

# Pins clear of supply straps on their layer
# A pin beside a strap's span could not take its wire straight into the core:
# pins of the north and south edges are compared in x, those of the west and
# east edges in y, each with the straps of its own layer.
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict lappend straps [[$wire getTechLayer] getName] \
        [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set blocked  {}
set compared 0
dict for {port edge} $edge_of {
  set shape [pin_shape $port]
  if {$shape eq ""} {
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {![dict exists $straps $layer]} {
    continue
  }
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set across  [expr {$edge eq "north" || $edge eq "south"}]
  foreach strap [dict get $straps $layer] {
    lassign $strap sx0 sy0 sx1 sy1
    incr compared
    if {$across} {
      set hit [expr {$x1 + $spacing > $sx0 && $x0 - $spacing < $sx1}]
    } else {
      set hit [expr {$y1 + $spacing > $sy0 && $y0 - $spacing < $sy1}]
    }
    if {$hit} {
      lappend blocked $port
      break
    }
  }
}
verdict pins_clear [expr {[llength $blocked] == 0 && $compared > 0}] \
  "$compared pin and strap pairs compared; pins over straps: [lrange $blocked 0 9]"

# Every signal port listed once
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    lappend unlisted [$bterm getName]
  }
}
verdict pins_listed [expr {[llength $unlisted] == 0 && [llength $listed] == [llength [lsort -unique $listed]]}] \
  "unlisted ports: [lrange $unlisted 0 9]"

foreach {port edge tolerance} $target_centre_pins {
  set shape [pin_shape $port]
  if {$shape eq ""} {
    verdict pin_centre 0 "$port has no pin"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  set offset [um [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  verdict pin_centre [expr {abs($offset) <= $tolerance}] [format "%s %.3f um from the %s centre" $port $offset $edge]
}

# Supply pins
foreach net_name {VDD VSS} {
  set shape [pin_shape $net_name]
  set layer [expr {$shape eq "" ? "none" : [lindex $shape 0]}]
  verdict supply_pin_$net_name [expr {$layer eq $target_supply_pin_layer}] "pin layer $layer"
}

# Routing layers of the flow
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] bottom top
  if {[layer_number $bottom] < [layer_number $target_bottom_layer] ||
      [layer_number $top] > [layer_number $target_top_layer]} {
    lappend layer_faults $range
  }
}
if {[layer_number $target_pin_layer] > [layer_number $target_top_layer]} {
  lappend layer_faults "pins on $target_pin_layer"
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] \
  "signal $signal_layers, clock $clock_layers, pins $target_pin_layer; faults: $layer_faults"

# Scan chains
# Each chain is traced in the database from scan_in[k] through SI and QN to
# scan_out[k], across buffers and inverters, and compared with the flow's
# chain file, which the flush simulation reads.
source flow/common/scan.tcl
set traced       {}
set parities     {}
set in_chain     [dict create]
set chain_faults {}
foreach entry [trace_scan_chains $target_chain_bits $target_chain_limit] {
  lassign $entry count inversions fault order chain
  if {$fault ne ""} {
    lappend chain_faults "chain $chain: $fault"
  }
  if {$count > $target_chain_limit} {
    lappend chain_faults "chain $chain: $count flops over $target_chain_limit"
  }
  foreach inst $order {
    dict set in_chain [$inst getName] $chain
  }
  if {[llength $order] > 0 && [name_matches [[lindex $order end] getName] $target_scan_no_last]} {
    lappend chain_faults "chain $chain: ends on [[lindex $order end] getName]"
  }
  lappend traced $count
  lappend parities [expr {$inversions % 2}]
}

# Every scan flop on a chain, enabled by the scan enable
set loose    0
set disabled 0
set flop_total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[name_matches [$inst getName] $target_scan_exclude]} {
    continue
  }
  incr flop_total
  if {![dict exists $in_chain [$inst getName]]} {
    incr loose
  }
  if {![driven_from_port [[$inst findITerm SE] getNet] $target_scan_enable]} {
    incr disabled
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] "traced lengths $traced; faults: $chain_faults"
verdict scan_coverage [expr {$loose == 0 && $flop_total > 0}] "$flop_total scan flops, $loose on no chain"
verdict scan_enable [expr {$disabled == 0}] "$disabled scan flops with SE off $target_scan_enable"

# Chain file of the flow
set chain_file $build_dir/scan_chains.txt
if {$stage eq "finish"} {
  set chain_file $build_dir/final/scan_chains.txt
}
set recorded {}
set recorded_parities {}
if {[file exists $chain_file]} {
  foreach line [split [exec cat $chain_file] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\d+)} $line -> chain count parity]} {
      lappend recorded $count
      lappend recorded_parities $parity
    }
  }
}
verdict scan_chain_file [expr {$recorded eq $traced && $recorded_parities eq $parities}] \
  "recorded $recorded parities $recorded_parities, traced $traced parities $parities"

# Result
set summary "$passed passed, $failed failed"
puts $report $summary
close $report
puts $summary
if {$failed > 0} {
  exit 1
}
