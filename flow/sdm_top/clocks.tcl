# -----------------------------------------------------------------------------
# clocks.tcl : sdm_top clock sinks, insertion and skew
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
# The tile's view gives the delay from its clock pin to its registers as
# the pin's max_clock_tree_path, a table over the pin's input slew.
# Returns {slews delays} of the rising edge.
proc tile_insertion_table {corner} {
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
  set arc [string first "max_clock_tree_path" $section]
  if {$arc < 0} {
    error "clocks: no max_clock_tree_path on clk_core in $path"
  }
  set section [string range $section $arc end]
  set template [string_between $section "cell_rise(" ")"]
  set values [string_between $section "values(\"" "\""]
  set definition [string range $text [string first "lu_table_template($template)" $text] end]
  set slews [string_between $definition "index_1(\"" "\""]
  if {$template eq "" || $values eq "" || $slews eq ""} {
    error "clocks: no rising table of max_clock_tree_path in $path"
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
