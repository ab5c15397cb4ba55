# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a DEF as a PNG
# -----------------------------------------------------------------------------
# Run by openroad with QT_QPA_PLATFORM=offscreen and, in the environment,
# PICTURE_DEF, PICTURE_PNG, optionally PICTURE_LEFS (macro views),
# PICTURE_MARK (a bit-slice sites file whose registers are highlighted),
# PICTURE_MARK_SLVT (optional: every cell of an SLVT master is highlighted
# in a second colour) and PICTURE_MODE (placement, the default, power or
# routing).

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Drawing
# Display controls work only inside the viewer, so the drawing runs there.
proc draw_picture {} {
  set mode placement
  if {[info exists ::env(PICTURE_MODE)]} {
    set mode $::env(PICTURE_MODE)
  }
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  switch $mode {
    placement {
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Layers/M5" visible true
    }
    power {
      gui::set_display_controls "Nets/Power" visible true
      gui::set_display_controls "Nets/Ground" visible true
    }
  }

  # Bit-slice registers
  if {[info exists ::env(PICTURE_MARK)] && [file exists $::env(PICTURE_MARK)]} {
    set file [open $::env(PICTURE_MARK)]
    while {[gets $file line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      regexp {(\S+)\s*$} $line -> name
      gui::highlight_inst $name 2
    }
    close $file
  }

  # SLVT cells, in a colour of their own
  if {[info exists ::env(PICTURE_MARK_SLVT)] && $::env(PICTURE_MARK_SLVT) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 5
      }
    }
  }

  save_image -width 1200 $::env(PICTURE_PNG)
  exit
}

gui::show draw_picture false
