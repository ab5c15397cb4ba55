# -----------------------------------------------------------------------------
# eco.tcl : sdm_tile ECO 1, symmetric LLR saturation
# -----------------------------------------------------------------------------
# Works on the release 1.0 routed tile. The GDS and views are made from the
# final database as for the base tile (flow/eco1.mk).

set level sdm_tile_eco1
set stage eco
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl

read_kit
read_db $start_database
read_constraints $sdc_file
set_wire_models
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/final
set block [ord::get_db_block]

# Tool session for the edits
source tools/pnr/tile_eco_open.tcl

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
proc register_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc d_net {inst} {
  set iterm [$inst findITerm D]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco: [$inst getName] has no D net"
  }
  return [$iterm getNet]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master_named $master_name] $name]
  if {$inst == "NULL"} {
    error "eco: could not create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "eco: could not create net $name"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# One LLR: the word's D nets feed the new cells, whose output takes bit 0's D.
# New cells start on the bit 0 register's place; the tool moves them to the
# nearest free sites.
proc patch_llr {k} {
  global eco_llr_bits eco_register eco_name eco_nor_master eco_inv_master eco_or_master
  set d {}
  for {set b 0} {$b < $eco_llr_bits} {incr b} {
    lappend d [d_net [register_named [format $eco_register $k $b]]]
  }
  set bit0 [register_named [format $eco_register $k 0]]
  lassign [$bit0 getLocation] x y

  set nor [new_cell $eco_nor_master [format $eco_name $k nor] $x $y]
  set inv [new_cell $eco_inv_master [format $eco_name $k inv] $x $y]
  set or  [new_cell $eco_or_master  [format $eco_name $k or]  $x $y]
  set low      [new_net [format $eco_name $k low]]
  set bit4_n   [new_net [format $eco_name $k bit4_n]]
  set bit0_new [new_net [format $eco_name $k bit0]]

  join_pin $nor A  [lindex $d 1]
  join_pin $nor B  [lindex $d 2]
  join_pin $nor C  [lindex $d 3]
  join_pin $nor Y  $low
  join_pin $inv A  [lindex $d 4]
  join_pin $inv Y  $bit4_n
  join_pin $or  A1 [lindex $d 5]
  join_pin $or  A2 $low
  join_pin $or  A3 $bit4_n
  join_pin $or  B  [lindex $d 0]
  join_pin $or  Y  $bit0_new

  [$bit0 findITerm D] disconnect
  join_pin $bit0 D $bit0_new

  return [concat $d [list $low $bit4_n $bit0_new]]
}

set touched_nets {}
set added_cells {}
for {set k 0} {$k < $eco_llr_count} {incr k} {
  lappend touched_nets {*}[patch_llr $k]
  foreach part {nor inv or} {
    lappend added_cells [format $eco_name $k $part]
  }
}
global_connect

# -----------------------------------------------------------------------------
# Placement and routing of the edits
# -----------------------------------------------------------------------------
# Every start cell is locked while the tool places the new cells, since
# the legalizer would otherwise shift neighbours by a site to make room,
# and their nets would be rerouted. Fill is left free to make the room.
proc lock_start_cells {added fill_masters} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$name in $added || [[$inst getMaster] getName] in $fill_masters} {
      continue
    }
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $status
}

proc restore_start_cells {status} {
  set block [ord::get_db_block]
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
}

set start_status [lock_start_cells $added_cells $fill_cells]
source tools/pnr/tile_eco_route.tcl
restore_start_cells $start_status

# Closing the session takes the wires off the nets whose pins changed, so
# the router wires them again, around every wire that stands.
detailed_route \
  -output_drc $report_dir/eco_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [regexp -all -line {^violation type} [read [set handle [open $report_dir/eco_violations.rpt]]]]
close $handle
if {$violations > 0} {
  error "eco: $violations routing violations left"
}

# Fill into the gaps left, with a prefix of its own
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Record of the edits
# -----------------------------------------------------------------------------
proc micron {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set record [open $report_dir/eco_edits.rpt w]
puts $record "cell                            master                  x_um      y_um  from_register_um"
set farthest 0.0
for {set k 0} {$k < $eco_llr_count} {incr k} {
  set bit0 [register_named [format $eco_register $k 0]]
  lassign [$bit0 getLocation] rx ry
  foreach part {nor inv or} {
    set inst [$block findInst [format $eco_name $k $part]]
    lassign [$inst getLocation] x y
    set distance [expr {hypot([micron [expr {$x - $rx}]], [micron [expr {$y - $ry}]])}]
    set farthest [expr {max($farthest, $distance)}]
    puts $record [format "%-31s %-22s %8.3f  %8.3f  %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [micron $x] [micron $y] $distance]
  }
}
set unique_nets [lsort -unique [lmap net $touched_nets {$net getName}]]
puts $record [format "cells_added %d planned %d" [llength $added_cells] $eco_planned_cells]
puts $record [format "nets_touched %d planned %d" [llength $unique_nets] $eco_planned_nets]
puts $record [format "farthest_from_register_um %.3f limit %.1f" $farthest $eco_cell_radius]
close $record

# The stage stops where the edit left its plan
if {[llength $added_cells] != $eco_planned_cells} {
  error "eco: [llength $added_cells] cells added, $eco_planned_cells planned"
}
if {[llength $unique_nets] != $eco_planned_nets} {
  error "eco: [llength $unique_nets] nets touched, $eco_planned_nets planned"
}
if {$farthest > $eco_cell_radius} {
  error "eco: a new cell lies $farthest um from its register"
}

# -----------------------------------------------------------------------------
# Final views of the layout
# -----------------------------------------------------------------------------
write_db  $build_dir/final/$design_name.odb
write_def $build_dir/final/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final/$design_name.v
save_checkpoint finish

set traced [trace_scan_chains $scan_chain_bits $scan_chain_limit]
write_chain_file $traced $build_dir/final/scan_chains.txt

# Timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final/$design_name.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/final/$design_name.spef
}
report_stage eco 1

# Slack at the T7 registers
set slack [open $report_dir/eco_slack.rpt w]
puts $slack "register                              setup_ps    hold_ps"
for {set k 0} {$k < $eco_llr_count} {incr k} {
  for {set b 0} {$b < $eco_llr_bits} {incr b} {
    set name [format $eco_register $k $b]
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/D]
    puts $slack [format "%-36s %9.3f  %9.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $slack
