# -----------------------------------------------------------------------------
# views.tcl : sdm_top_sg12_r3 abstract LEF and one corner's timing model
# -----------------------------------------------------------------------------
# One session per view: VIEW is lef, ss, tt or ff, and VIEW_SOURCE is final,
# the routed layout. A session with several corners loaded gives the fast
# model the slow clock-to-output, so each corner has a session of its own.

set level sdm_top_sg12_r3
set stage views
set view        $::env(VIEW)
set view_source $::env(VIEW_SOURCE)
if {$view_source ne "final"} {
  error "views: the top's views come from the routed layout, not $view_source"
}
if {$view eq "lef"} {
  set kit_corners {ss}
} else {
  set kit_corners [list $view]
}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/sdm_top_sg12_r3/macros.tcl

set view_dir $build_dir/views
file mkdir $view_dir

# Layout
# The constraints leave out the clock ports' driver for the views, which
# would otherwise enter every arc of the model.
set ::env(SDC_FOR_VIEWS) 1
read_kit
read_macro_views
read_db $build_dir/final/$design_name.odb
set_wire_models
read_spef $build_dir/final/$design_name.spef
read_top_constraints

# View
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
} else {
  # The model holds the tree's insertion delay, not a source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design_name}_$view $view_dir/${design_name}_$view.lib
}
