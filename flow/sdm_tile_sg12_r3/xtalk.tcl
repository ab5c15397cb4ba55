# -----------------------------------------------------------------------------
# xtalk.tcl : sdm_tile_sg12_r3 per-net crosstalk edits before routing
# -----------------------------------------------------------------------------
# The nets come from the crosstalk bound of the released tile
# (xtalk_nets.tcl, written by scripts/xtalk/tile_nets.py): a spacing rule
# on named nets, a larger drive or the SLVT twin for named drivers, and a
# repeater at named hold endpoints. The stage reads the clock tree's
# checkpoint, which equals the released tile's, so every named net, driver
# and pin is there; a name that is not found stops the stage.

set level sdm_tile_sg12_r3
set stage xtalk
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/$level/xtalk_nets.tcl

open_checkpoint cts $sdc_file
# Net by name, with or without the escapes that the database keeps
proc xtalk_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([\[\]$])} $name {\\\1}]]
  }
  if {$net eq "NULL"} {
    error "xtalk: no net $name in the clock tree's checkpoint"
  }
  return $net
}

# Spacing rules
# Wider spacing at the layer's own width: coupling falls with the distance
# to the neighbours, while a wider wire would add capacitance to the layers
# above and below.
create_ndr -name $xtalk_clock_rule -spacing $xtalk_clock_spacing
create_ndr -name $xtalk_data_rule -spacing $xtalk_data_spacing

set edits [open $report_dir/xtalk_edits.rpt w]
puts $edits [format "%-8s %-40s %10s %10s  %s" kind net figure "cc (fF)" "rule before"]
foreach {kind rule nets} [list clock $xtalk_clock_rule $xtalk_clock_nets data $xtalk_data_rule $xtalk_data_nets] {
  foreach {name figures} $nets {
    set net [xtalk_net $name]
    set before [$net getNonDefaultRule]
    set before [expr {$before eq "NULL" ? "-" : [$before getName]}]
    assign_ndr -ndr $rule -net [$net getName]
    puts $edits [format "%-8s %-40s %10s %10.3f  %s" $kind $name {*}$figures $before]
  }
}

# Larger drivers
# Each named driver takes the next drive of its family and flavour that the
# flow may use. One that is already at its family's largest stays, and the
# report says so.
proc xtalk_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([\[\]$])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    error "xtalk: no instance $name in the clock tree's checkpoint"
  }
  return $inst
}

proc usable_master {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Drive strength of a cell's name: INVx2 2, NAND2x1p5 1.5, BUFx6f 6
proc name_drive {name} {
  if {![regexp {^(.*?)x(\d+)(?:p(\d+))?(f?)_(ASAP7_75t_\w+)$} $name -> family whole fraction fast suffix]} {
    error "xtalk: no drive strength in the cell name $name"
  }
  return [list $family $fast $suffix [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]]
}

# The smallest usable cell of a family and flavour that drives more than
# above, or at least at_least; the largest one if none reaches at_least
proc sized_master {name above at_least} {
  lassign [name_drive $name] family fast suffix
  set best ""
  set best_drive 0
  set largest ""
  set largest_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[catch {name_drive $other} fields] || [lrange $fields 0 2] ne [list $family $fast $suffix]
          || ![usable_master $other]} {
        continue
      }
      set drive [lindex $fields 3]
      if {$drive > $largest_drive} {
        set largest $other
        set largest_drive $drive
      }
      if {$drive > $above && $drive >= $at_least && ($best eq "" || $drive < $best_drive)} {
        set best $other
        set best_drive $drive
      }
    }
  }
  if {$best eq "" && $largest_drive > $above} {
    return $largest
  }
  return $best
}

proc larger_master {name} {
  return [sized_master $name [lindex [name_drive $name] 3] 0]
}

puts $edits ""
puts $edits [format "%-8s %-40s %-24s %-24s %s" kind instance released now net]
foreach {name figures} $xtalk_resize_drivers {
  lassign $figures released net
  set inst [xtalk_instance $name]
  set current [[$inst getMaster] getName]
  set larger [larger_master $current]
  if {$larger eq ""} {
    puts $edits [format "%-8s %-40s %-24s %-24s %s" kept $name $released $current $net]
    continue
  }
  replace_cell [$inst getName] $larger
  puts $edits [format "%-8s %-40s %-24s %-24s %s" resized $name $released $larger $net]
}

# Glitch drivers
# Each named driver takes the smallest size of its family and flavour whose
# drive is at least its released drive times the named factor, or the
# largest there is. Registers fixed on their bit-slice sites keep their
# cells, and the report says so, as it does for a driver already large
# enough.
puts $edits ""
puts $edits [format "%-8s %-40s %-24s %-24s %s" kind instance released now net]
foreach {name figures} $xtalk_glitch_drivers {
  lassign $figures released net factor
  set inst [xtalk_instance $name]
  set current [[$inst getMaster] getName]
  set target [expr {[lindex [name_drive $released] 3] * $factor}]
  set sized ""
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    set sized [sized_master $current [lindex [name_drive $current] 3] $target]
  }
  if {$sized eq ""} {
    puts $edits [format "%-8s %-40s %-24s %-24s %s" kept $name $released $current $net]
    continue
  }
  replace_cell [$inst getName] $sized
  puts $edits [format "%-8s %-40s %-24s %-24s %s" glitch $name $released $sized $net]
}

# SLVT drivers
# Each named LVT driver takes its SLVT twin, of the same size and
# footprint, after any change of size above. One that is SLVT already
# stays, and the report says so.
puts $edits ""
puts $edits [format "%-8s %-40s %-24s %-24s %s" kind instance released now net]
foreach {name figures} $xtalk_vt_drivers {
  lassign $figures released net
  set inst [xtalk_instance $name]
  set current [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $current _ASAP7_75t_SL twin]} {
    puts $edits [format "%-8s %-40s %-24s %-24s %s" kept $name $released $current $net]
    continue
  }
  set twin_master [master_named $twin]
  if {[$twin_master getWidth] != [[$inst getMaster] getWidth]} {
    error "xtalk: $twin is not as wide as $current"
  }
  replace_cell [$inst getName] $twin
  puts $edits [format "%-8s %-40s %-24s %-24s %s" slvt $name $released $twin $net]
}

# Hold repeaters
# A buffer placed at each named endpoint drives that pin alone, so that the
# early data into it arrives later. It is kept from later repair, which
# would take out a buffer that no slew or load asks for.
proc timer_pin {name} {
  set pin [get_pins -quiet [regsub -all {([\[\]])} $name {\\\1}]]
  if {[llength $pin] != 1} {
    error "xtalk: no single pin $name in the clock tree's checkpoint"
  }
  return $pin
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $edits ""
puts $edits [format "%-8s %-50s %10s  %s" kind pin "hold (ps)" repeater]
set count 0
foreach {name figures} $xtalk_hold_pins {
  set pin [timer_pin $name]
  set inst [xtalk_instance [file dirname $name]]
  lassign [$inst getLocation] x y
  set repeater [insert_buffer -buffer_cell $xtalk_hold_buffer -load_pins $pin \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name xtalk_hold_$count -net_name xtalk_hold_net_$count]
  set_dont_touch [get_full_name $repeater]
  puts $edits [format "%-8s %-50s %10.2f  %s" repeater $name [lindex $figures 0] [get_full_name $repeater]]
  incr count
}
close $edits

# Legal placement with the wider drivers and the repeaters
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage xtalk 1
save_checkpoint xtalk
