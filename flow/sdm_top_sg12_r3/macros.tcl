# -----------------------------------------------------------------------------
# macros.tcl : tile and SRAM views of the top, after the kit
# -----------------------------------------------------------------------------

# Tile views
# The tile layout writes its abstract and one timing view per corner.
# TILE_LEF names another abstract for tests of the floorplan alone.
set tile_lef build/sdm_tile_sg12/views/sdm_tile.lef
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}

proc tile_timing_view {corner} {
  return build/sdm_tile_sg12/views/sdm_tile_$corner.lib
}

# SRAM timing view of a corner
# The SRAM has a typical view only; every corner reads it, and the
# constraints derate it by 10%. The timer takes one library name once,
# so each corner after the first reads a run-time copy under a name of
# its own.
proc sram_timing_view {corner first_corner} {
  global kit_lib_dir build_dir
  set source $kit_lib_dir/fakeregfile_128x64.lib
  if {$corner eq $first_corner} {
    return $source
  }
  set copy $build_dir/views/fakeregfile_128x64_$corner.lib
  file mkdir [file dirname $copy]
  set text [read_file_text $source]
  set renamed [regsub {^library\(fakeregfile_128x64\)} $text "library(fakeregfile_128x64_$corner)"]
  if {$renamed eq $text} {
    error "views: no library line in $source"
  }
  set handle [open $copy w]
  puts -nonewline $handle $renamed
  close $handle
  return $copy
}

proc read_file_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# Macro views, after the kit
proc read_macro_views {} {
  global kit_corners kit_dir tile_lef
  set sram_lef $kit_dir/lef/fakeregfile_128x64.lef
  if {![file exists $tile_lef]} {
    error "views: no tile abstract at $tile_lef"
  }
  read_lef $sram_lef
  read_lef $tile_lef

  foreach corner $kit_corners {
    set files [list [sram_timing_view $corner [lindex $kit_corners 0]]]
    set tile_lib [tile_timing_view $corner]
    if {[file exists $tile_lib]} {
      lappend files $tile_lib
    } else {
      puts "views: no tile timing view for $corner; paths through the tiles are not timed"
    }
    foreach file $files {
      if {[llength $kit_corners] == 1} {
        read_liberty $file
      } else {
        read_liberty -corner $corner $file
      }
    }
  }
}

# Constraints of the layout flow
proc read_top_constraints {} {
  global sdc_file
  read_constraints $sdc_file
}

# Netlist or checkpoint with every view
proc open_top_netlist {} {
  global netlist_file design_name
  read_kit
  read_macro_views
  read_verilog $netlist_file
  link_design $design_name
  read_top_constraints
  set_wire_models
}

proc open_top_checkpoint {name} {
  global build_dir
  read_kit
  read_macro_views
  read_db $build_dir/$name.odb
  read_top_constraints
  set_wire_models
}

# Hold repair with the kit's delay cells
# The platform bars every *xp* cell, the delay cells among them. Every
# port register needs some 70 ps of hold at its input (derates on the
# reference clock pin against the capture pin, no common path), which
# takes four plain buffers or one delay cell, so the delay cells are
# freed for hold repair alone.
# The router's own hold options come from its hook.
proc repair_hold {} {
  global hold_cells hold_margin hold_buffer_percent dont_use_cells hold_args
  set hold_args [list -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent]
  source_hook hold_options
  unset_dont_use $hold_cells
  repair_timing -hold {*}$hold_args
  set_dont_use $dont_use_cells
}
