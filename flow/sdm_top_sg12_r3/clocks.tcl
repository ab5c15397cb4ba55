# -----------------------------------------------------------------------------
# clocks.tcl : sdm_top_sg12_r3 clock sinks, insertion and skew
# -----------------------------------------------------------------------------

# Clock sinks of a clock port
# The net is followed forward through buffers, inverters and clock gates
# to register clock pins and macro clock pins.
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Tile insertion from its timing view
# The tile's view gives the delay from its clock pin to its earliest and
# latest register as the pin's min_clock_tree_path and max_clock_tree_path,
# tables over the pin's input slew.
# Returns {slews delays} of the rising edge.
proc tile_insertion_table {corner {kind max}} {
  set path [tile_timing_view $corner]
  if {![file exists $path]} {
    error "clocks: no tile timing view at $path"
  }
  set text [read_file $path]
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "clocks: no clk_core pin in $path"
  }
  set section [string range $text $start end]
  set arc [string first "${kind}_clock_tree_path" $section]
  if {$arc < 0} {
    error "clocks: no ${kind}_clock_tree_path on clk_core in $path"
  }
  set section [string range $section $arc end]
  set template [string_between $section "cell_rise(" ")"]
  set values [string_between $section "values(\"" "\""]
  set definition [string range $text [string first "lu_table_template($template)" $text] end]
  set slews [string_between $definition "index_1(\"" "\""]
  if {$template eq "" || $values eq "" || $slews eq ""} {
    error "clocks: no rising table of ${kind}_clock_tree_path in $path"
  }
  return [list [split $slews ,] [split $values ,]]
}

# Text between the first opening mark and the next closing mark
proc string_between {text open close} {
  set first [string first $open $text]
  if {$first < 0} {
    return ""
  }
  set first [expr {$first + [string length $open]}]
  set last [string first $close $text $first]
  if {$last < 0} {
    return ""
  }
  return [string range $text $first [expr {$last - 1}]]
}

# Linear interpolation in a table, held at its ends
proc table_value {table x} {
  lassign $table xs ys
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set x1 [lindex $xs $index]
    if {$x <= $x1} {
      set x0 [lindex $xs [expr {$index - 1}]]
      set y0 [lindex $ys [expr {$index - 1}]]
      set y1 [lindex $ys $index]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

# Arrival of the clock at each sink, with a tile's own insertion added
# at the slew that reaches its pin
# Returns {sink arrival} pairs in the session's time unit, for the
# rising edge, which every register and macro of the top takes.
proc sink_arrivals {port_name corner} {
  set table [tile_insertion_table $corner]
  set arrivals {}
  foreach iterm [clock_sinks $port_name] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] getName] eq "sdm_tile"} {
      set slew [get_property $pin slew_max_rise]
      set arrival [expr {$arrival + [table_value $table $slew]}]
    }
    lappend arrivals $name $arrival
  }
  return $arrivals
}

# Registers on port paths
# Registers that an input port reaches, or that reach an output port,
# through logic alone; the clock, reset and test ports are left out,
# since they reach every register.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk_core clk_fab rst_n scan_en test_mode}} {
      lappend inputs [string map {[ \[ ] \]} $name]
    }
  }
  set names [dict create]
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [string map {[ \[ ] \]} [get_full_name $port]]
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

proc list_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Insertion and skew of each clock, by kind of sink
# Port registers are also given as their largest distance from the mean
# arrival of all the clock's registers, the figure that port budgets
# count from.
proc report_clock_arrivals {ports corner path} {
  set out [open $path w]
  set on_ports [port_registers]
  puts $out [format "%-10s %-10s %6s %9s %9s %9s %9s" clock sinks count min mean max spread]
  foreach port $ports {
    set kinds [dict create]
    foreach {name arrival} [sink_arrivals $port $corner] {
      set inst_name [file dirname $name]
      set master [[[ord::get_db_block] findInst $inst_name] getMaster]
      set kind registers
      if {[$master getName] eq "sdm_tile"} {
        set kind tiles
      } elseif {[$master isBlock]} {
        set kind srams
      }
      dict lappend kinds $kind $arrival
      dict lappend kinds all $arrival
      if {$kind eq "registers" && [dict exists $on_ports [string map {\\ ""} $inst_name]]} {
        dict lappend kinds port_registers $arrival
      }
    }
    dict for {kind values} $kinds {
      set sorted [lsort -real $values]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $values]}]
      puts $out [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f" \
        $port $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    if {[dict exists $kinds port_registers]} {
      set register_mean [list_mean [dict get $kinds registers]]
      set farthest 0.0
      foreach value [dict get $kinds port_registers] {
        set farthest [expr {max($farthest, abs($value - $register_mean))}]
      }
      puts $out [format "%-10s port registers lie within %.1f of the registers' mean %.1f" \
        $port $farthest $register_mean]
    }
  }
  close $out
  puts [read_file $path]
}

# SRAM clock gates up the tree
# Each SRAM port's gate is balanced as a register sink, so the SRAM pin
# is clocked after the registers by the gate's own delay, and the SRAM's
# view asks 50 ps of hold on top: in run 014 the SRAM inputs took 1,457
# hold cells. Their setup had over 300 ps to spare. Each gate therefore
# takes its clock one tree level higher, from the input of the buffer
# that drove it, for as long as its SRAM pin is clocked later than the
# registers' mean less the advance. A buffer left without loads is removed.
# Arrivals are the latest at any corner, as in report_clock_arrivals.
proc raise_sram_gates {advance} {
  set registers {}
  foreach {name arrival} [sink_arrivals clk_core ss] {
    set master [[[ord::get_db_block] findInst [file dirname $name]] getMaster]
    if {![$master isBlock]} {
      lappend registers $arrival
    }
  }
  set target [expr {[list_mean $registers] - $advance}]
  foreach iterm [sram_clock_iterms] {
    set gate [net_driver [$iterm getNet]]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set levels 0
    while {[get_property $pin arrival_max_rise] > $target} {
      set clock_iterm [$gate findITerm CLK]
      set buffer [net_driver [$clock_iterm getNet]]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      $clock_iterm disconnect
      $clock_iterm connect [[$buffer findITerm A] getNet]
      remove_unloaded_buffer $buffer
      estimate_parasitics -placement
      incr levels
    }
    puts [format "clocks: %s up %d levels, pin at %.1f ps against %.1f ps" \
      [$gate getName] $levels [get_property $pin arrival_max_rise] $target]
  }
}

proc remove_unloaded_buffer {buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Tile clock pins against their boundary registers
# -----------------------------------------------------------------------------
# The tile's port budgets assume that every top register that meets a tile
# pin is clocked within 30 ps of the tile's mean register arrival. The
# tree builder balances the tile pins on estimated wires; after routing
# they came 13.6 ps after the top's register mean at SS, and boundary
# registers lay up to 37.3 ps early of their tile (run 016). Each tile's
# leaf buffer is therefore trimmed on the routed layout, so that the
# tile's mean lies at the middle of its boundary registers. Arrivals are
# midpoints of the early and late arrival, as the budgets count them.

# Midpoint of the rising clock arrival at a pin in one scene
proc scene_clock_midpoint {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising clk_core arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the top registers that launch into a tile's data inputs or
# capture its data outputs; clock and scan pins of the tile aside. Clock
# gates take data from the tiles too, but they are no registers.
proc tile_boundary_clock_pins {tile} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set found [dict create]
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    if {$port eq "clk_core" || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set others [get_fanin -to $pin -flat -startpoints_only]
    } else {
      set others [get_fanout -from $pin -flat -endpoints_only]
    }
    foreach other $others {
      if {[get_property $other is_port] || [string match u_tile* [get_full_name $other]]} {
        continue
      }
      set cell [get_cells -of_objects $other]
      foreach clock_pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[dict exists $registers [get_full_name $clock_pin]]} {
          dict set found [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $found]
}

# Tile's mean register arrival: its pin's arrival and the middle of the
# view's earliest and latest insertion at the pin's slew
proc tile_register_mean {tile scene tables} {
  lassign $tables earliest latest
  set pin [get_pins $tile/clk_core]
  set slew [get_property $pin slew_max_rise]
  set insertion [expr {([table_value $earliest $slew] + [table_value $latest $slew]) / 2.0}]
  return [expr {[scene_clock_midpoint $pin $scene] + $insertion}]
}

# Offset of each tile's mean from the middle of its boundary registers
# Returns {tile {offset mean low high}}, offset > 0 when the tile is late.
proc tile_clock_offsets {tiles boundary scene tables} {
  set offsets [dict create]
  foreach tile $tiles {
    set arrivals [lmap pin [dict get $boundary $tile] {scene_clock_midpoint $pin $scene}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [tile_register_mean $tile $scene $tables]
    dict set offsets $tile [list [expr {$mean - ($low + $high) / 2.0}] $mean $low $high]
  }
  return $offsets
}

proc report_tile_offsets {offsets label} {
  dict for {tile values} $offsets {
    lassign $values offset mean low high
    set worst [expr {max(abs($low - $mean), abs($high - $mean))}]
    puts [format "clocks: %-6s %-8s tile mean %7.2f boundary %7.2f to %7.2f offset %+6.2f worst %5.2f ps" \
      $label $tile $mean $low $high $offset $worst]
  }
}

# The leaf buffer that drives a tile's clock pin alone, or ""
proc tile_leaf_buffer {tile} {
  set iterm [[[ord::get_db_block] findInst $tile] findITerm clk_core]
  set net [$iterm getNet]
  set leaf [net_driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  return $leaf
}

# Change of the tile pin's arrival for each trim of its leaf buffer
# A size is tried in place on the standing wires; bypassing the leaf
# moves the pin to the leaf's input net, which gains the leaf's delay and
# its output wire. Returns {trim change} pairs.
proc leaf_trims {tile leaf scene sizes} {
  set pin [get_pins $tile/clk_core]
  set now [scene_clock_midpoint $pin $scene]
  set name [$leaf getName]
  set master [[$leaf getMaster] getName]
  set trims [list keep 0.0]
  foreach size $sizes {
    if {$size eq $master} {
      continue
    }
    replace_cell $name $size
    lappend trims size:$size [expr {[scene_clock_midpoint $pin $scene] - $now}]
    replace_cell $name $master
  }
  set input [get_pins $name/A]
  lappend trims bypass [expr {[scene_clock_midpoint $input $scene] - $now}]
  return $trims
}

# Trim that brings the offset nearest to zero
proc best_trim {trims offset} {
  set best keep
  set best_left [expr {abs($offset)}]
  foreach {trim change} $trims {
    set left [expr {abs($offset + $change)}]
    if {$left < $best_left} {
      set best $trim
      set best_left $left
    }
  }
  return $best
}

proc apply_trim {tile leaf trim} {
  if {$trim eq "keep"} {
    return
  }
  if {[string match size:* $trim]} {
    replace_cell [$leaf getName] [string range $trim 5 end]
    return
  }
  # Bypass: the tile pin joins the leaf's input net, the leaf goes
  set iterm [[[ord::get_db_block] findInst $tile] findITerm clk_core]
  set input_net [[$leaf findITerm A] getNet]
  set output_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $output_net
}

# Trim every tile whose offset exceeds the tolerance, route the edits
# (hook) and measure again, for a few rounds
proc balance_tile_clocks {scene tolerance rounds sizes} {
  set tiles [lsort [lmap inst [instances_of_master sdm_tile] {$inst getName}]]
  set tables [list [tile_insertion_table $scene min] [tile_insertion_table $scene max]]
  set boundary [dict create]
  foreach tile $tiles {
    dict set boundary $tile [tile_boundary_clock_pins $tile]
  }
  set offsets [tile_clock_offsets $tiles $boundary $scene $tables]
  report_tile_offsets $offsets before
  for {set round 1} {$round <= $rounds} {incr round} {
    set edits 0
    dict for {tile values} $offsets {
      set offset [lindex $values 0]
      set leaf [tile_leaf_buffer $tile]
      if {abs($offset) <= $tolerance || $leaf eq ""} {
        continue
      }
      set trim [best_trim [leaf_trims $tile $leaf $scene $sizes] $offset]
      puts [format "clocks: round %d %s offset %+.2f ps, trim %s" $round $tile $offset $trim]
      if {$trim ne "keep"} {
        apply_trim $tile $leaf $trim
        incr edits
      }
    }
    if {$edits == 0} {
      break
    }
    source_hook clock_edits
    set offsets [tile_clock_offsets $tiles $boundary $scene $tables]
    report_tile_offsets $offsets "round$round"
  }
  return $offsets
}

# -----------------------------------------------------------------------------
# Boundary registers far from their tile's mean
# -----------------------------------------------------------------------------
# Ungated control registers of a lane (valid bits, configuration strobes,
# reset branches) sit on plain leaves, while the lane's data registers sit
# behind clock gates and come 20 to 35 ps later at SS. A boundary register that lies further than
# the limit from its tile's mean takes its clock from a nearby leaf of the
# same gating whose registers are clocked nearer that mean.

# Clock gates between a clock net and its port, or "invert" when an
# inverter lies on the way, which no move may cross
proc clock_gates_above {net} {
  set gates {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $gates
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return invert
    }
  }
}

# Register clock pins of a net, as timer pins
proc net_register_pins {net registers} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $registers $name]} {
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

# Leaves of the tree: nets that a clock buffer drives and that reach
# registers. Returns {net {x y gates fanout arrival}}.
proc clock_leaves {scene registers} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [net_register_pins $net $registers]
    if {[llength $pins] == 0} {
      continue
    }
    set gates [clock_gates_above $net]
    if {$gates eq "invert"} {
      continue
    }
    set arrivals [lmap pin $pins {scene_clock_midpoint $pin $scene}]
    lassign [$inst getLocation] x y
    dict set leaves [$net getName] [list $x $y $gates [llength [$net getITerms]] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return $leaves
}

# Move each boundary register beyond the limit to the leaf whose arrival
# lies nearest its tile's mean, within the radius and under the fanout
# cap. Early registers that no leaf serves better get a delay buffer of
# their own on their leaf, one for each leaf; late ones stay and are
# reported. Returns the count of edits.
proc move_boundary_registers {scene limit radius fanout_cap delay_buffer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tiles [lsort [lmap inst [instances_of_master sdm_tile] {$inst getName}]]
  set tables [list [tile_insertion_table $scene min] [tile_insertion_table $scene max]]
  set registers [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set leaves [clock_leaves $scene $registers]
  set edits 0
  set delayed [dict create]
  foreach tile $tiles {
    set mean [tile_register_mean $tile $scene $tables]
    foreach pin [tile_boundary_clock_pins $tile] {
      set offset [expr {[scene_clock_midpoint $pin $scene] - $mean}]
      if {abs($offset) <= $limit} {
        continue
      }
      set name [get_full_name $pin]
      set inst [$block findInst [file dirname $name]]
      set iterm [$inst findITerm [file tail $name]]
      set net [$iterm getNet]
      set gates [clock_gates_above $net]
      lassign [$inst getLocation] x y
      set best ""
      set best_left [expr {abs($offset)}]
      dict for {leaf values} $leaves {
        lassign $values leaf_x leaf_y leaf_gates fanout arrival
        if {$leaf eq [$net getName] || $leaf_gates ne $gates || $fanout >= $fanout_cap} {
          continue
        }
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($units)}]
        if {$distance > $radius} {
          continue
        }
        set left [expr {abs($arrival - $mean)}]
        if {$left < $best_left} {
          set best $leaf
          set best_left $left
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [$block findNet $best]
        set values [dict get $leaves $best]
        dict set leaves $best [lreplace $values 3 3 [expr {[lindex $values 3] + 1}]]
        puts [format "clocks: %s %s offset %+.2f ps, moved to %s at %+.2f ps" \
          $tile $name $offset $best [expr {[lindex $values 4] - $mean}]]
        incr edits
      } elseif {$offset < 0} {
        dict lappend delayed [$net getName] $iterm
        puts [format "clocks: %s %s offset %+.2f ps, delayed on %s" $tile $name $offset [$net getName]]
      } else {
        puts [format "clocks: %s %s offset %+.2f ps, late, no leaf nearer the mean" $tile $name $offset]
      }
    }
  }
  dict for {net_name iterms} $delayed {
    insert_clock_delay [$block findNet $net_name] $iterms $delay_buffer
    incr edits
  }
  return $edits
}

# One buffer between a leaf net and some of its register clock pins,
# placed at their centre; the router's edit step legalizes it
proc insert_clock_delay {net iterms master_name} {
  set block [ord::get_db_block]
  set base "clkdelay_[$net getName]"
  set buffer [odb::dbInst_create $block [master_named $master_name] $base]
  set output [odb::dbNet_create $block ${base}_net]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output
  }
  set count [llength $iterms]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}


# -----------------------------------------------------------------------------
# Spacing rule on the clock leaf nets
# -----------------------------------------------------------------------------
# A clock net without a rule is a leaf net or a gate's output; nets that
# carry the tree builder's rule keep it. Returns the count of nets ruled.
proc apply_clock_leaf_spacing {rule spacing} {
  create_ndr -name $rule -spacing $spacing
  set leaves 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr leaves
  }
  return $leaves
}



# -----------------------------------------------------------------------------
# Spacing rule on the clock trunk nets
# -----------------------------------------------------------------------------
# The nets that carry the tree builder's rule move to a wider one. A net
# that reaches a tile's clock pin keeps the builder's rule: the tile's own
# tree carries that rule, and the merged layout of the crosstalk analysis
# takes one rule per net. Returns the count of nets ruled.
proc apply_clock_trunk_spacing {rule spacing builder_rule} {
  create_ndr -name $rule -spacing $spacing
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set current [$net getNonDefaultRule]
    if {$current eq "NULL" || [$current getName] ne $builder_rule} {
      continue
    }
    if {[clock_net_reaches_block $net]} {
      continue
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr trunks
  }
  return $trunks
}

# Whether a net has a pin on a hardened block (a tile)
proc clock_net_reaches_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Wider spacing on named clock spans
# -----------------------------------------------------------------------------
# Each named net gets the rule alone. A name that matches no clock net
# stops the stage, since the list comes from the analysis of an earlier
# layout and a renamed tree would leave the span unprotected.
proc apply_clock_span_spacing {rule spacing names} {
  create_ndr -name $rule -spacing $spacing
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "clocks: no clock net $name for the span rule"
    }
    assign_ndr -ndr $rule -net $name
  }
  return [llength $names]
}
