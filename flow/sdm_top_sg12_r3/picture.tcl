# -----------------------------------------------------------------------------
# picture.tcl : sdm_top_sg12_r3 layout picture with its spare cells
# -----------------------------------------------------------------------------
# Run by openroad with PICTURE_DEF, PICTURE_PNG and PICTURE_MODE (cells,
# power or routing) in the environment, and QT_QPA_PLATFORM=offscreen.
# PICTURE_MARK names a spare-cell list, whose cells are highlighted;
# PICTURE_AREA, if given, is the part of the die drawn.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tile_lef build/sdm_tile_sg12/views/sdm_tile.lef
if {[info exists ::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef
read_def $::env(PICTURE_DEF)

# Spare cells, by the list's first column
# A cell that the DEF lacks stops the picture.
set spare_cells {}
if {[info exists ::env(PICTURE_MARK)]} {
  set block [ord::get_db_block]
  set handle [open $::env(PICTURE_MARK)]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      error "picture: no cell $name in $::env(PICTURE_DEF)"
    }
    lappend spare_cells $name
  }
  close $handle
}

# Drawing
# Highlights exist only inside the viewer, so the drawing runs there.
proc draw_picture {} {
  global spare_cells
  set mode cells
  if {[info exists ::env(PICTURE_MODE)]} {
    set mode $::env(PICTURE_MODE)
  }
  gui::fit
  switch $mode {
    cells {
      foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
        gui::set_display_controls $control visible false
      }
    }
    power {
      foreach control {Nets/Signal Nets/Clock} {
        gui::set_display_controls $control visible false
      }
    }
    routing {
      foreach control {Nets/Power Nets/Ground} {
        gui::set_display_controls $control visible false
      }
    }
  }
  # Each cell is under a micron wide, so each group also gets its name at
  # the middle of its cells.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set centres [dict create]
  foreach name $spare_cells {
    gui::highlight_inst $name 0
    set box [[$block findInst $name] getBBox]
    set group [regsub {_[0-9]+$} [string range $name 6 end] ""]
    dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  dict for {group points} $centres {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    gui::add_label $x $y "\[$group\]" "" yellow 12
  }
  puts "picture: [llength $spare_cells] spare cells in [dict size $centres] groups highlighted"
  # PICTURE_NETS names nets drawn highlighted (a clock span with its rule);
  # a name that the DEF lacks stops the picture.
  if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) {
      if {[$block findNet $name] eq "NULL"} {
        error "picture: no net $name in $::env(PICTURE_DEF)"
      }
      gui::highlight_net $name 1
    }
    puts "picture: [llength $::env(PICTURE_NETS)] nets highlighted"
  }
  # PICTURE_AREA (x0 y0 x1 y1 in um) draws that part of the die alone, where
  # single spare cells can be seen
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -width 1600 $::env(PICTURE_PNG)
  } else {
    save_image -width 1600 $::env(PICTURE_PNG)
  }
  exit
}

gui::show draw_picture false
