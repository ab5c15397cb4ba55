# -----------------------------------------------------------------------------
# floorplan.tcl : sdm_top_sg12_r3 die, tiles, SRAMs, rows, taps and regions
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage floorplan
set kit_corners {ss}
source flow/common/stage.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/netlist.tcl
source flow/common/scan.tcl

open_top_netlist

# Scan flops
# Every flop but the reset synchronisers' becomes its scan twin before
# the units are grouped, so that the groups hold the flops that are
# placed. The tiles and SRAMs are no flops of the top.
set swapped [swap_scan_flops scan_en [concat $scan_exclude $scan_swap_keep]]
puts "floorplan: $swapped flops swapped to scan flops"

# Tile and SRAM outlines, from their LEFs
set tile_master [[ord::get_db] findMaster sdm_tile]
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set tile_width  [to_um [$tile_master getWidth]]
set tile_height [to_um [$tile_master getHeight]]
set sram_width  [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $tile_width $tile_height $sram_width $sram_height]

set tiles [instances_of_master sdm_tile]
set srams [instances_of_master fakeregfile_128x64]
if {[llength $tiles] != 8 || [llength $srams] != 6} {
  error "floorplan: expected 8 tiles and 6 SRAMs, found [llength $tiles] and [llength $srams]"
}

# Units and their cells
# Registers and clock gates carry their unit in their names; the logic
# between them joins the unit it connects to most.
set grouped [dict create]
foreach {band units} $band_units {
  dict set grouped $band {}
  foreach unit $units {
    dict lappend grouped $band {*}[unit_instances $unit]
  }
}
foreach {lane slot} $lane_slots {
  foreach part {u_feed u_return} {
    dict set grouped u_lane$lane.$part [unit_instances u_lane$lane.$part]
  }
}
foreach {branch name} $reset_branch_groups {
  dict lappend grouped $name {*}[registers_named "u_reset.reset_branch_far\\\[$branch\\\]"]
}
set grouped [absorb_unnamed_cells $grouped $absorb_passes $absorb_net_pins]

# Cell area of each band
# The feeders of the north row's lanes stand in the north band, and the
# returns of the south row's lanes in the south band.
set band_area [dict create]
foreach band {north south west east llr} {
  dict set band_area $band [scanned_area [dict get $grouped $band]]
}
foreach {lane slot} $lane_slots {
  set row [lindex $slot 1]
  if {$row == 2} {
    set area [scanned_area [dict get $grouped u_lane$lane.u_feed]]
    dict set band_area north [expr {[dict get $band_area north] + $area}]
  }
  if {$row == 0} {
    set area [scanned_area [dict get $grouped u_lane$lane.u_return]]
    dict set band_area south [expr {[dict get $band_area south] + $area}]
  }
}
puts [format "floorplan: band cell areas (um2) %s" $band_area]

# Channel sizes on the tile steps
set channel_x [snap_up $channel_width $tile_step_x]
set channel_y [snap_up $channel_width $tile_step_y]

# Band heights
# The bands are release 1.1's. Each must still hold its cells at the
# band utilization over the die width.
lassign $pinned_die die_width die_height
set north_band [dict get $pinned_bands north]
set south_band [dict get $pinned_bands south]
foreach band {north south} {
  set need [expr {[dict get $band_area $band] / ($die_width * $band_utilization)}]
  if {$need > [set ${band}_band]} {
    error [format "floorplan: the %s band needs %.3f um, over its pinned %.3f um" \
      $band $need [set ${band}_band]]
  }
}

# Tile rows, south to north
set row_y [list $south_band]
foreach row {1 2} {
  set below [lindex $row_y end]
  lappend row_y [snap_up [expr {$below + $tile_height + $channel_y}] $tile_step_y]
}
set height [snap_up [expr {[lindex $row_y 2] + $tile_height + $north_band}] $tile_step_y]
if {abs($height - $die_height) > 1e-6} {
  error [format "floorplan: the rows and bands make %.3f um, not the pinned die height %.3f um" \
    $height $die_height]
}

# Side bands
# The west band is release 1.1's; the east band takes what the columns
# leave.
set west_band [dict get $pinned_bands west]
set column_x [list $west_band]
foreach column {1 2} {
  set left [lindex $column_x end]
  lappend column_x [snap_up [expr {$left + $tile_width + $channel_x}] $tile_step_x]
}
set east_band [expr {$die_width - [lindex $column_x 2] - $tile_width}]
if {$east_band < $side_band_least} {
  error "floorplan: east band $east_band um is under $side_band_least um"
}
puts [format "floorplan: die %.3f x %.3f um, bands N %.3f S %.3f W %.3f E %.3f um" \
  $die_width $die_height $north_band $south_band $west_band $east_band]

# Die and rows
# The core is the whole die: there is no ring, and the bands reach the edges.
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# Tiles, all R0, in their lane's slot
foreach inst $tiles {
  lassign [dict get $lane_slots [tile_lane $inst]] column row
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Channels within the specification's limit
dict for {name width} [channel_widths] {
  if {$width > $channel_width_max} {
    error [format "floorplan: channel %s is %.3f um, over %.1f um" $name $width $channel_width_max]
  }
}

# SRAM row in the LLR slot
# Each SRAM's pins sit on its west edge, so each gets the gap west of
# it, where its write and read registers are placed. R0 faces the pins
# to that gap. The pins are 0.024 um squares on M4, 0.024 um from the
# SRAM's own wide M4 supply rails: an M5 track half a pin west of the
# edge lets a via reach each pin without metal past it. The row sits on
# the slot's south edge, which leaves one block of rows above it (over
# 14 um) where taps land.
set slot_x [lindex $column_x [lindex $llr_slot 0]]
set slot_y [lindex $row_y [lindex $llr_slot 1]]
set sram_count [llength $srams]
set gap [expr {($tile_width - $sram_count * $sram_width) / $sram_count}]
set sram_y [snap_up $slot_y $sram_step_y]
set index 0
foreach inst $srams {
  set x [expr {$slot_x + $gap + $index * ($sram_width + $gap)}]
  set x [expr {[snap_down [expr {$x - $sram_offset_x}] $sram_step_x] + $sram_offset_x}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
set rows_above_sram [expr {$slot_y + $tile_height - $sram_y - $sram_height}]

# Taps, and rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Routing room at the SRAM pins
# Each SRAM brings 211 pins down its west edge on M4, one every third
# track. Cells kept a few microns off that edge leave the first tracks
# to the pins' own wires. The end caps that close the rows at the halo
# (on the site grid, so up to a site further west) stay outside it.
foreach inst $srams {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  set right [expr {$x0 - $macro_halo - $end_cap_room}]
  create_blockage -region [list [expr {$x0 - $sram_pin_keepout}] $y0 $right $y1]
}

# Placement regions
# Each unit's cells must lie in its region during global placement.
set strip [snap_up $lane_strip_height 0.270]
set regions [region_boxes $strip]
dict for {name members} $grouped {
  if {[llength $members] == 0} {
    puts "floorplan: region $name has no cells"
    continue
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $region_type
  foreach box [dict get $regions $name] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %-16s %5d cells, %8.1f um2" \
    $name [llength $members] [instances_area $members]]
}

# Sizes for the record
set summary [open $report_dir/floorplan_sizes.tcl w]
foreach name {die_width die_height north_band south_band west_band east_band
              tile_width tile_height gap rows_above_sram} {
  puts $summary [format "set %-16s %.3f" $name [set $name]]
}
dict for {name width} [channel_widths] {
  puts $summary [format "set channel(%s) %.3f" $name $width]
}
foreach {band area} $band_area {
  puts $summary [format "set band_area(%s) %.1f" $band $area]
}
close $summary

save_checkpoint floorplan
