# -----------------------------------------------------------------------------
# floorplan.tcl : sdm_tile outline, rows, tracks, pins and taps
# -----------------------------------------------------------------------------

set level sdm_tile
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

# Core rows and width
# The die is exactly 2:1. The core height is a whole number of rows, the
# fewest for which the core width that gives the target utilization still
# leaves the least side margin. That width is then set in pairs of sites,
# and the side margins take up the rest of the die width, so utilization
# lands within a tenth of a point of the target.
set site       [site_named $site_name]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area_each [expr {[[master_named $tap_master] getWidth] * $row_height / $dbu}]

proc tap_area_for {rows width} {
  global tap_distance tap_area_each
  set taps [expr {$rows * (2 + int($width / (2 * $tap_distance)))}]
  return [list $taps [expr {$taps * $tap_area_each}]]
}

proc die_width_for {rows} {
  global aspect_ratio row_height core_margin_y
  return [expr {$aspect_ratio * ($rows * $row_height + 2 * $core_margin_y)}]
}

set row_count [expr {int(sqrt($final_area / $target_utilization / $aspect_ratio) / $row_height)}]
while 1 {
  set core_height [expr {$row_count * $row_height}]
  set core_width  [expr {$final_area / $target_utilization / $core_height}]
  for {set pass 0} {$pass < 2} {incr pass} {
    lassign [tap_area_for $row_count $core_width] tap_count tap_area
    set core_width [expr {($final_area + $tap_area) / $target_utilization / $core_height}]
  }
  if {$core_width <= [die_width_for $row_count] - 2 * $core_margin_x} {
    break
  }
  incr row_count
}
set site_count  [expr {2 * round($core_width / $site_width / 2.0)}]
set core_width  [expr {$site_count * $site_width}]
lassign [tap_area_for $row_count $core_width] tap_count tap_area
set die_width   [die_width_for $row_count]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set side_margin [expr {($die_width - $core_width) / 2.0}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin_y \
                [expr {$side_margin + $core_width}] [expr {$core_margin_y + $core_height}]]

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
