# -----------------------------------------------------------------------------
# stage.tcl : checkpoints, constraints and parasitics for each stage
# -----------------------------------------------------------------------------
# A stage script sets level and stage, then sources this file from the
# repository root. Checkpoints are build/LEVEL/STAGE.odb.

source flow/$level/settings.tcl

set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count $pnr_threads

# Kit and wire models
proc read_kit {} {
  uplevel #0 source flow/common/kit.tcl
}

proc set_wire_models {} {
  global kit_dir
  source $kit_dir/setRC.tcl

  # The kit's clock estimate assumes 51 ohm/um; clock wires run on M5 and M6.
  set_wire_rc -clock -layer M5
}

# Constraints
# After the tree the SDC is read with clock_tree_built set, so that port
# delays count from the mean clock arrival at the registers.
proc read_constraints {sdc} {
  global clock_tree_built
  read_sdc $sdc
  if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Netlist or checkpoint
proc open_netlist {netlist top sdc} {
  read_kit
  read_verilog $netlist
  link_design $top
  read_constraints $sdc
  set_wire_models
}

proc open_checkpoint {name sdc} {
  global build_dir
  read_kit
  read_db $build_dir/$name.odb
  read_constraints $sdc
  set_wire_models
}

proc save_checkpoint {name {with_def 0}} {
  global build_dir
  write_db $build_dir/$name.odb
  if {$with_def} {
    write_def $build_dir/$name.def
  }
}

# Masters and sites by name
proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "stage: no master $name"
  }
  return $master
}

proc site_named {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site != "NULL"} {
      return $site
    }
  }
  error "stage: no site $name"
}

proc masters_in_use {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

# Offset that centres strap pairs of a pitch on a span, all in um
# As many pairs as fit stand at the pitch, with equal room at both ends. The
# offset is that of the first strap's centre line, as the grid takes it.
proc centred_strap_offset {span pitch width spacing} {
  set pair  [expr {2 * $width + $spacing}]
  set count [expr {int(($span - $pair) / $pitch) + 1}]
  return [expr {($span - (($count - 1) * $pitch + $pair)) / 2.0 + $width / 2.0}]
}
