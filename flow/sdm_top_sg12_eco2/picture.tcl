# -----------------------------------------------------------------------------
# picture.tcl : ECO 2's region of the routed top, used spares and ECO nets
# -----------------------------------------------------------------------------
# Run by openroad with PICTURE_DEF, PICTURE_PNG, PICTURE_USED (the used
# spare list, 'used INSTANCE MASTER GROUP'), PICTURE_NETS (the ECO's nets,
# 'NAME KIND') and PICTURE_AREA (x0 y0 x1 y1 in um) in the environment, and
# QT_QPA_PLATFORM=offscreen. Used spares are highlighted in one colour,
# the ECO's nets in another. Other wires are hidden, since the ECO's few
# wires would vanish under the band's routing; cells are drawn.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef build/sdm_tile_sg12/views/sdm_tile.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Names from a list's given column; a name that the DEF lacks stops the
# picture, so that an empty highlight is never drawn.
proc listed_names {path column kind} {
  global block
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set name [lindex $line $column]
    set found [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$found eq "NULL"} {
      error "picture: no $kind $name in $::env(PICTURE_DEF)"
    }
    lappend names $name
  }
  close $handle
  if {[llength $names] == 0} {
    error "picture: $path lists nothing"
  }
  return $names
}

set used_cells [listed_names $::env(PICTURE_USED) 1 inst]
set eco_nets [listed_names $::env(PICTURE_NETS) 0 net]

# Highlights exist only inside the viewer, so the drawing runs there.
proc draw_picture {} {
  global used_cells eco_nets block
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    gui::set_display_controls $control visible false
  }
  foreach name $eco_nets {
    gui::highlight_net $name 1
  }
  foreach name $used_cells {
    gui::highlight_inst $name 3
  }
  set units [$block getDbUnitsPerMicron]
  foreach group {ahb_0 ahb_1} {
    set inst [$block findInst spare_${group}_0]
    set box [$inst getBBox]
    gui::add_label [expr {[$box xMin] / double($units)}] [expr {[$box yMax] / double($units) + 1.5}] \
      "\[$group\]" "" yellow 14
  }
  puts "picture: [llength $used_cells] used spares and [llength $eco_nets] ECO nets highlighted"
  save_image -area $::env(PICTURE_AREA) -width 2400 $::env(PICTURE_PNG)
  exit
}

gui::show draw_picture false
