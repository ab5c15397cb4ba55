# -----------------------------------------------------------------------------
# views.tcl : sdm_tile_sg12_r3 abstract LEF and one corner's timing model
# -----------------------------------------------------------------------------
# One session per view: VIEW is lef, ss, tt or ff, and VIEW_SOURCE names the
# checkpoint (pdn or place for the early views, final for the routed ones).
# Timing models are written from the SDC without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.

set level sdm_tile_sg12_r3
set stage views
set view        $::env(VIEW)
set view_source $::env(VIEW_SOURCE)
if {$view ne "lef"} {
  set kit_corners [list $view]
}
source flow/common/stage.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# Constraints for the views
proc strip_driving_cells {sdc_in sdc_out} {
  set in  [open $sdc_in]
  set out [open $sdc_out w]
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      set skipping 1
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && ![regexp {\\$} $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
}
set view_sdc $view_dir/${design_name}_views.sdc
strip_driving_cells $sdc_file $view_sdc

# Layout
if {$view_source eq "final"} {
  set clock_tree_built 1
  read_kit
  read_db $build_dir/final/$design_name.odb
  read_constraints $view_sdc
  set_wire_models
  read_spef $build_dir/final/$design_name.spef
} else {
  open_checkpoint $view_source $view_sdc
  estimate_parasitics -placement
}

# View
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
} else {
  # The model holds the tree's insertion delay, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design_name}_$view $view_dir/${design_name}_$view.lib
}
