# -----------------------------------------------------------------------------
# floorplan.tcl : sdm_tile_sg12_r3 outline, rows, tracks, pins and taps
# -----------------------------------------------------------------------------

set level sdm_tile_sg12_r3
set stage floorplan
source flow/common/stage.tcl
source flow/common/pins.tcl

open_netlist $netlist_file $design_name $sdc_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Netlist area and the scan swap's share
# Each DFFHQN becomes the SDFH of the same drive and flavour after the
# floorplan, so its growth is known exactly here.
set netlist_area 0.0
set scan_area    0.0
set flop_count   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [master_named SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

# Final cell area
set scanned_area [expr {$netlist_area + $scan_area}]
set final_area   [expr {$scanned_area * (1.0 + $growth_repair + $growth_clock_hold)}]

# Rows and sites
set site       [site_named $site_name]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area_each [expr {[[master_named $tap_master] getWidth] * $row_height / $dbu}]

proc tap_area_for {rows width} {
  global tap_distance tap_area_each
  set taps [expr {$rows * (2 + int($width / (2 * $tap_distance)))}]
  return [list $taps [expr {$taps * $tap_area_each}]]
}

# Pinned outline
# The die and core are release 1.1's (settings). The loop that sized them
# from the netlist is not run; the rows follow from the pinned core height.
lassign $pinned_die die_width die_height
lassign $pinned_core core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_count   [expr {int(round($core_height / $row_height))}]
set site_count  [expr {int(round($core_width / $site_width))}]
if {abs($row_count * $row_height - $core_height) > 1e-6
    || abs($site_count * $site_width - $core_width) > 1e-6} {
  error "floorplan: the pinned core is not a whole number of rows and sites"
}
lassign [tap_area_for $row_count $core_width] tap_count tap_area
set side_margin $core_x0

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# The kit's track file holds the M2 pattern of seven tracks per row.
source $kit_dir/openRoad/make_tracks.tcl

# Pins
place_pin_groups $pin_groups $die_width $die_height

# Taps and end caps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master

# Outline record
set planned_utilization [expr {($final_area + $tap_area) / ($core_width * $core_height)}]
set record [list \
  "netlist cell area"           %10.1f  um2  $netlist_area \
  "flops swapped to scan"       %10d    ""   $flop_count \
  "scan swap growth"            %10.1f  um2  $scan_area \
  "repair growth share"         %10.3f  ""   $growth_repair \
  "clock and hold growth share" %10.3f  ""   $growth_clock_hold \
  "planned final cell area"     %10.1f  um2  $final_area \
  "taps planned"                %10d    ""   $tap_count \
  "tap area"                    %10.1f  um2  $tap_area \
  "rows"                        %10d    ""   $row_count \
  "sites per row"               %10d    ""   $site_count \
  "core width"                  %10.3f  um   $core_width \
  "core height"                 %10.3f  um   $core_height \
  "die width"                   %10.3f  um   $die_width \
  "die height"                  %10.3f  um   $die_height \
  "side margins"                %10.3f  um   $side_margin \
  "planned utilization"         %10.4f  ""   $planned_utilization]
set report [open $report_dir/floorplan_outline.rpt w]
foreach {label form unit value} $record {
  puts $report [string trimright [format "%-28s $form %s" $label $value $unit]]
}
close $report
puts [exec cat $report_dir/floorplan_outline.rpt]

save_checkpoint floorplan 1
