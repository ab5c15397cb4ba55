# -----------------------------------------------------------------------------
# reports.tcl : stage reports of timing, area and cell mix
# -----------------------------------------------------------------------------
# Each stage writes REPORT_DIR/STAGE.rpt with its worst paths and figures,
# and adds one line to REPORT_DIR/summary.txt.

# Cell figures
# Utilization counts cells and taps over the core, without fill or decap,
# as the sign-off placement check does.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set tap_area  0.0
  set cells     0
  set slvt      0
  set flops     0
  set buffers   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {^TAPCELL} $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[$master isSequential] && ![string match ICG* $name]} {
      incr flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
  return [dict create \
    core_area   $core_area \
    cell_area   $cell_area \
    tap_area    $tap_area \
    utilization [expr {($cell_area + $tap_area) / $core_area}] \
    cells       $cells \
    flops       $flops \
    buffers     $buffers \
    slvt_share  [expr {double($slvt) / $cells}]]
}

# Figures from the timer's own reports, in its time unit
# A report that cannot be read stops the stage rather than give a zero.
proc timer_figure {command} {
  sta::redirect_string_begin
  eval $command
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9]+\.?[0-9]*)\s*$} [string trim $text] -> value]} {
    error "reports: no figure in the output of $command: $text"
  }
  return $value
}

# Stage report
proc report_stage {stage {with_hold 0}} {
  global report_dir
  set figures [cell_figures]
  set file    $report_dir/$stage.rpt

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $file
  if {$with_hold} {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_tns >> $file
  report_wns >> $file

  set setup_wns [timer_figure {report_worst_slack -max}]
  set setup_tns [timer_figure {report_tns -max}]
  set hold_wns  [expr {$with_hold ? [timer_figure {report_worst_slack -min}] : "na"}]

  set line [format "%-10s wns %8.1f tns %10.1f hold %8s util %.4f cells %6d flops %5d slvt %.3f area %.1f" \
    $stage $setup_wns $setup_tns $hold_wns [dict get $figures utilization] \
    [dict get $figures cells] [dict get $figures flops] [dict get $figures slvt_share] \
    [dict get $figures cell_area]]
  set summary [open $report_dir/summary.txt a]
  puts $summary $line
  close $summary

  set out [open $file a]
  puts $out "\n$line"
  dict for {key value} $figures {
    puts $out [format "%-12s %s" $key $value]
  }
  close $out
  puts $line
}

# Figure of an earlier stage from the summary, the latest line of that stage
proc stage_figure {stage name} {
  global report_dir
  set value ""
  set file [open $report_dir/summary.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $stage} {
      set index [lsearch -exact $line $name]
      if {$index >= 0} {
        set value [lindex $line [expr {$index + 1}]]
      }
    }
  }
  close $file
  if {$value eq ""} {
    error "reports: no $name of stage $stage in $report_dir/summary.txt"
  }
  return $value
}
