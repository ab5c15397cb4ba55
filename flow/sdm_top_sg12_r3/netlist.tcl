# -----------------------------------------------------------------------------
# netlist.tcl : sdm_top_sg12_r3 nets and pins found by query
# -----------------------------------------------------------------------------

# Registers of a unit
proc unit_registers {unit} {
  set found {}
  foreach inst [unit_instances $unit] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}



# Stage A to stage B wires of the pass-through bus
# From each stage B register's data pin the drivers are followed back
# through single-input cells (the inverter behind stage A's QN, and hold
# cells) to its stage A register. Returns the nets at the stage B
# registers, the ones that cross the die, and the cells between, which
# stand with stage A.
proc pass_through_nets {} {
  set stage_a [dict create]
  foreach inst [unit_registers u_tx_stage_a] {
    dict set stage_a [$inst getName] 1
  }
  set crossing {}
  set between {}
  foreach register [unit_registers u_tx_stage_b] {
    set net [[$register findITerm D] getNet]
    lappend crossing $net
    set driver [net_driver $net]
    for {set depth 0} {$depth < 16 && $driver ne ""} {incr depth} {
      if {[dict exists $stage_a [$driver getName]]} {
        break
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "pass-through: [$driver getName] on the way to [$register getName] is no single-input cell"
      }
      lappend between $driver
      set driver [net_driver [[lindex $inputs 0] getNet]]
    }
    if {$driver eq "" || ![dict exists $stage_a [$driver getName]]} {
      error "pass-through: no stage A register behind [$register getName]"
    }
  }
  return [list $crossing $between]
}

# Ports that meet logic
# An input port passes where every load of its net is a buffer, an
# inverter, a hold cell or a register, clock gates counting as logic. A
# register at a port is the port's own stage, where hold repair puts its
# delay cells (stage A of the pass-through, R1 of the symbols). An output
# port passes where a buffer or an inverter drives it. Clock ports,
# unread inputs and tied outputs do not switch and are left out.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![port_load_passes $iterm]} {
          lappend found $bterm
          break
        }
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne "" && ![is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc is_repeater {inst} {
  global port_repeaters
  set name [[$inst getMaster] getName]
  foreach pattern $port_repeaters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_load_passes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return 1
  }
  return [is_repeater $inst]
}

# Buffer at each port that meets logic
# An input's buffer follows the port and drives the whole net; an output's
# stands in front of the port alone, so that logic on the same net keeps
# its driver. Returns {port buffer} pairs.
proc insert_port_buffers {cell} {
  set added {}
  foreach bterm [unbuffered_ports] {
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] \
        -buffer_name port_buffer -net_name port_net]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $port \
        -buffer_name port_buffer -net_name port_net]
    }
    lappend added [$bterm getName] [get_full_name $buffer]
  }
  return $added
}

# SRAM clock pins
proc sram_clock_iterms {} {
  set found {}
  foreach inst [instances_of_master fakeregfile_128x64] {
    foreach pin {wclk rclk} {
      lappend found [$inst findITerm $pin]
    }
  }
  return $found
}

# Hook with the router's own commands
# The router's own commands stand in tools/pnr; a hook that a stage names
# and that is missing stops the stage.
proc source_hook {name} {
  set hook tools/pnr/top_$name.tcl
  if {![file exists $hook]} {
    error "hook: no $hook"
  }
  uplevel #0 source $hook
}

# Driver of a net, as an instance
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a placed or fixed cell covers part of a box
proc placed_overlap {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

# Place a cell on the row beside a macro pin on the macro's west edge
# The cell goes into the first free sites west of the keep-out along
# the macro's edge, on the row that holds the pin, in that row's
# orientation, and is fixed; a second cell for the same row goes west
# of the first.
proc place_beside_west_pin {inst iterm keepout} {
  set block [ord::get_db_block]
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set right [expr {[$macro_box xMin] - [to_dbu $keepout]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
      continue
    }
    if {$right > [$row_box xMax] || $right - $width < [$row_box xMin]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($right - $width - [$row_box xMin]) / $site_width) * $site_width}]
    while {[placed_overlap $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]} {
      set x [expr {$x - $site_width}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "netlist: no row beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Unnamed cells to their units
# Cells that a flat netlist leaves without a unit name join the unit of
# most of the cells they connect to, pass by pass, so that each band's
# logic stands with its registers. Nets with many pins (clock, reset,
# scan enable) say nothing of where a cell belongs and are skipped.
# Returns the grouping with the cells added.
proc absorb_unnamed_cells {grouped passes net_pin_limit} {
  set owner [dict create]
  dict for {name members} $grouped {
    foreach inst $members {
      dict set owner [$inst getName] $name
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joined {}
    foreach inst [[ord::get_db_block] getInsts] {
      set inst_name [$inst getName]
      if {[dict exists $owner $inst_name] || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $net_pin_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $owner $other_name]} {
            dict incr votes [dict get $owner $other_name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend joined $inst $best
    }
    if {[llength $joined] == 0} {
      break
    }
    foreach {inst name} $joined {
      dict set owner [$inst getName] $name
      dict lappend grouped $name $inst
    }
  }
  return $grouped
}
