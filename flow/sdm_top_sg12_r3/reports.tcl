# -----------------------------------------------------------------------------
# reports.tcl : sdm_top_sg12_r3 stage figures
# -----------------------------------------------------------------------------

# Cell area and row area of each named box
# Utilization is cell area over the row area that a box holds, so tiles,
# SRAMs and their halos count for nothing. Taps count as cells.
proc box_utilization {} {
  set boxes [floorplan_boxes]
  dict unset boxes llr
  set cell_area [dict create]
  set row_area [dict create]
  dict for {name box} $boxes {
    dict set cell_area $name 0.0
    dict set row_area $name 0.0
  }
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    dict for {name box} $boxes {
      set overlap [overlap_area $box [list [to_um [$row_box xMin]] [to_um [$row_box yMin]] \
        [to_um [$row_box xMax]] [to_um [$row_box yMax]]]]
      dict set row_area $name [expr {[dict get $row_area $name] + $overlap}]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [inst_box_um $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    dict for {name box} $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        dict set cell_area $name [expr {[dict get $cell_area $name] + ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
  set result {}
  dict for {name box} $boxes {
    set rows [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    set share [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    lappend result $name $cells $rows $share
  }
  return $result
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# Stage report: the shared one, then timing at each corner and
# utilization by box
proc report_top_stage {name} {
  global report_dir kit_corners
  report_stage $name 1
  set file $report_dir/${name}_corners.rpt
  set out [open $file w]
  foreach corner $kit_corners {
    set scene [scene_option $corner]
    set setup [worst_slack -max {*}$scene]
    set hold [worst_slack -min {*}$scene]
    set tns [total_negative_slack -max {*}$scene]
    puts $out [format "%-26s %10.1f ps" "setup_wns_$corner" $setup]
    puts $out [format "%-26s %10.1f ps" "setup_tns_$corner" $tns]
    puts $out [format "%-26s %10.1f ps" "hold_wns_$corner" $hold]
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  puts $out [format "%-26s %10d" "cells" $cells]
  puts $out [format "%-26s %10.1f um2" "cell_area" $area]
  foreach {box cells rows share} [box_utilization] {
    if {$rows == 0} {
      continue
    }
    puts $out [format "%-26s %10.1f um2 of %8.1f um2 %6.1f %%" "utilization_$box" $cells $rows $share]
  }
  close $out
  puts [read_file $file]
  report_checks -path_delay max -group_path_count 10 {*}[scene_option [lindex $kit_corners 0]] \
    -format full_clock_expanded > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 {*}[scene_option [lindex $kit_corners end]] \
    > $report_dir/${name}_hold.rpt
}

# Scene option of a corner; a session of one corner has no named scene
proc scene_option {corner} {
  global kit_corners
  if {[llength $kit_corners] == 1} {
    return {}
  }
  return [list -corner $corner]
}

# Entries of a router report
# The congestion report lists each crowded gcell edge with its capacity
# and usage; an edge counts as overflow where usage passes capacity. The
# DRC report lists one marker per entry. A missing report stops the
# stage rather than read as none.
proc congestion_count {path} {
  if {![file exists $path]} {
    error "reports: no congestion report at $path"
  }
  set text [read_file $path]
  set entries [regexp -all -line {^violation type} $text]
  set overflow 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr overflow
    }
  }
  if {[llength [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]] / 3 != $entries} {
    error "reports: unread entries in $path"
  }
  return $overflow
}

proc drc_count {path} {
  if {![file exists $path]} {
    error "reports: no DRC report at $path"
  }
  return [regexp -all -line {^violation type} [read_file $path]]
}

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}
