# -----------------------------------------------------------------------------
# picture.tcl : sdm_top layout picture from a DEF
# -----------------------------------------------------------------------------
# Run by openroad with PICTURE_DEF, PICTURE_PNG and PICTURE_MODE (cells,
# power or routing) in the environment, and QT_QPA_PLATFORM=offscreen.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tile_lef build/sdm_tile/views/sdm_tile.lef
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef
read_def $::env(PICTURE_DEF)

set mode cells
if {[info exists ::env(PICTURE_MODE)]} {
  set mode $::env(PICTURE_MODE)
}

# Display by mode
# Without a window, the display is set through save_image's options.
set options {}
switch $mode {
  cells {
    foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
      lappend options -display_option [list $control false]
    }
  }
  power {
    foreach control {Nets/Signal Nets/Clock} {
      lappend options -display_option [list $control false]
    }
  }
  routing {
    foreach control {Nets/Power Nets/Ground} {
      lappend options -display_option [list $control false]
    }
  }
}

save_image -width 1600 {*}$options $::env(PICTURE_PNG)
