# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl : hand-off SDC against the source constraints
# -----------------------------------------------------------------------------
# Usage, one timing session for each level, mode, corner and constraint set:
#   HANDOFF_LEVEL=sdm_tile SIGNOFF_MODE=func TIMING_CORNER=SS \
#     HANDOFF_CONSTRAINTS=source HANDOFF_REPORT=DIR/check.rpt \
#     sta -no_init -no_splash -threads 4 -exit scripts/check_handoff_sdc.tcl
#   HANDOFF_CONSTRAINTS=handoff HANDOFF_SDC=build/handoff/sdm_tile_func_ss.sdc ...
# then the comparison of every pair of sessions:
#   HANDOFF_STEP=compare tclsh scripts/check_handoff_sdc.tcl
# Both sessions of a pair read the same netlist, SPEF and Liberty views.
# The source session reads constraints/LEVEL.sdc as the flow does
# (flat_timing.tcl's procedures); the hand-off session reads the written
# file alone, with no sign-off procedure and no setting of its own. The
# comparison takes the worst setup and hold slack, the counts of
# endpoints, violations and unconstrained endpoints, the worst slack of
# every endpoint, and the setup and hold slack of every data port on each
# edge. The worst slack of a level is often a register-to-register path
# that no port budget reaches, so the endpoint and port tables are what
# see a wrong budget.
# Equal means within 0.01 ps. The comparison exits 1 on any difference, a
# missing or failed session, a missing report line, or unconstrained
# endpoints.
# HANDOFF_STEP=shift writes a copy of a hand-off SDC with one input delay
# moved, the bad view with which the comparison is seen to fail.

set ::timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set check_sections {inputs liberty parasitics constraints clocks setup hold ports}
set check_counts {register_clock_pins unclocked_register_pins unconstrained_endpoints endpoints
                  setup_endpoints setup_violations hold_endpoints hold_violations}
set check_slacks {setup_worst_slack setup_total_negative hold_worst_slack hold_total_negative}
set check_tables {endpoint_setup endpoint_hold port_max_rise port_max_fall port_min_rise port_min_fall}
set check_tolerance 0.01

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Table rows go to the report alone, one name and value a line
proc table_row {table name value} {
  puts $::report "row $table $name $value"
}

# The written file as it stands: no reference pins, no propagation added,
# and a warning is a failure as in the source session
proc read_handoff_constraints {sdc} {
  section constraints
  if {![file exists $sdc]} {
    error "no hand-off SDC at $sdc"
  }
  file_line handoff_sdc $sdc
  set text [captured [list read_sdc $sdc]]
  set warnings [warning_lines $text]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading $sdc, first: [lindex $warnings 0]"
  }
  foreach clock [all_clocks] {
    out "clock [get_name $clock] propagated [$clock is_propagated]"
  }
}

# Worst slack of every endpoint, with the level's figures
# An endpoint in two path groups keeps its worse slack.
proc endpoint_table {side} {
  section $side
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set slacks [dict create]
  foreach path_end $ends {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "$side: no timed endpoint"
  }

  set worst ""
  set total 0.0
  set violations 0
  dict for {name slack} $slacks {
    table_row endpoint_$side $name [format %.4f $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
  }
  figure ${side}_endpoints [dict size $slacks]
  figure ${side}_worst_slack [format %.4f $worst]
  figure ${side}_total_negative [format %.4f $total]
  figure ${side}_violations $violations
}

# Setup and hold slack of every data port, rise and fall
# An input's slack is the worst of the paths that it starts, so each input
# budget is seen even where a register path is the level's worst.
proc port_table {} {
  section ports
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port $ports {
    set name [get_full_name $port]
    foreach property {max_rise max_fall min_rise min_fall} {
      table_row port_$property $name [get_property $port slack_$property]
    }
  }
  figure data_ports [llength $ports]
}

proc check_session {} {
  set level [setting HANDOFF_LEVEL ""]
  set mode [setting SIGNOFF_MODE ""]
  set corner [setting TIMING_CORNER ""]
  set constraints [setting HANDOFF_CONSTRAINTS ""]
  set report_path [setting HANDOFF_REPORT ""]
  set ::env(SIGNOFF_MODE) $mode
  if {$report_path eq ""} {
    puts "FAIL set HANDOFF_REPORT"
    return 0
  }
  set work_dir [file dirname $report_path]
  report_open $report_path
  set started [clock milliseconds]

  if {[catch {
    if {$level ni {sdm_tile sdm_top} || $mode ni {func shift}
        || $corner ni {SS TT FF} || $constraints ni {source handoff}} {
      error "set HANDOFF_LEVEL, SIGNOFF_MODE, TIMING_CORNER and HANDOFF_CONSTRAINTS (source or handoff)"
    }
    set inputs [timing_inputs $level $corner flow]
    read_design $level $inputs $corner [file join [setting HANDOFF_WORK build/handoff_work] liberty]
    if {$constraints eq "source"} {
      read_constraints $level $inputs $work_dir
    } else {
      read_handoff_constraints [setting HANDOFF_SDC ""]
    }
    check_clocks
    endpoint_table setup
    endpoint_table hold
    port_table
  } message]} {
    fail "session stopped: $message"
  }
  figure session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  return [report_close]
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Figures and tables of one session's report
# Returns {ok figures tables} or {problem message}.
proc session_report {path} {
  lassign [report_figures $path $::check_sections] state figures
  if {$state ne "ok"} {
    return [list problem $figures]
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set tables [dict create]
  foreach {match table name value} [regexp -all -inline -line {^row (\S+) (\S+) (\S+)$} $text] {
    dict set tables $table $name $value
  }
  foreach name [concat $::check_counts $::check_slacks] {
    if {![dict exists $figures $name]} {
      return [list problem "no figure $name in $path"]
    }
  }
  foreach table $::check_tables {
    if {![dict exists $tables $table]} {
      return [list problem "no table $table in $path"]
    }
  }
  return [list ok $figures $tables]
}

# A slack is a finite number, or INF where no path is timed
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc same_value {a b} {
  if {$a eq $b} {
    return 1
  }
  if {[finite $a] && [finite $b]} {
    return [expr {abs($a - $b) <= $::check_tolerance}]
  }
  return 0
}

# Differences of one table: {compared differing largest first_difference}
proc table_differences {source view} {
  set differing 0
  set largest 0.0
  set first ""
  set names [lsort -unique [concat [dict keys $source] [dict keys $view]]]
  foreach name $names {
    if {![dict exists $source $name] || ![dict exists $view $name]} {
      incr differing
      if {$first eq ""} {
        set first "$name in one session only"
      }
      continue
    }
    set a [dict get $source $name]
    set b [dict get $view $name]
    if {[finite $a] && [finite $b]} {
      set largest [expr {max($largest, abs($a - $b))}]
    }
    if {![same_value $a $b]} {
      incr differing
      if {$first eq ""} {
        set first "$name $a against $b"
      }
    }
  }
  return [list [llength $names] $differing $largest $first]
}

# One pair of sessions: {row problems}
proc compare_case {source_path view_path label} {
  set problems {}
  lassign [session_report $source_path] state source_figures source_tables
  if {$state ne "ok"} {
    return [list "" [list "MISSING $label source: $source_figures"]]
  }
  lassign [session_report $view_path] state view_figures view_tables
  if {$state ne "ok"} {
    return [list "" [list "MISSING $label hand-off: $view_figures"]]
  }

  foreach name [concat $::check_counts $::check_slacks] {
    set a [dict get $source_figures $name]
    set b [dict get $view_figures $name]
    if {![same_value $a $b]} {
      lappend problems "DIFF $label $name: source $a, hand-off $b"
    }
  }
  foreach name {unconstrained_endpoints unclocked_register_pins} {
    if {[dict get $view_figures $name] != 0} {
      lappend problems "DIFF $label $name: [dict get $view_figures $name], 0 required"
    }
  }

  set rows 0
  set largest 0.0
  foreach table $::check_tables {
    lassign [table_differences [dict get $source_tables $table] [dict get $view_tables $table]] \
      compared differing table_largest first
    incr rows $compared
    set largest [expr {max($largest, $table_largest)}]
    if {$differing > 0} {
      lappend problems "DIFF $label $table: $differing of $compared differ, largest [format %.4f $table_largest] ps, first $first"
    }
  }

  set verdict [expr {[llength $problems] ? "differ" : "equal"}]
  set row [format "%-9s %-6s %-6s %10.2f %10.2f %10.2f %10.2f %6d %6d %8d %10.4f  %s" \
    {*}$label \
    [dict get $source_figures setup_worst_slack] [dict get $view_figures setup_worst_slack] \
    [dict get $source_figures hold_worst_slack] [dict get $view_figures hold_worst_slack] \
    [dict get $source_figures unconstrained_endpoints] [dict get $view_figures unconstrained_endpoints] \
    $rows $largest $verdict]
  return [list $row $problems]
}

proc compare {} {
  set source_root [setting HANDOFF_SOURCE_ROOT build/handoff_work/check/source]
  set view_root [setting HANDOFF_VIEW_ROOT build/handoff_work/check/handoff]
  set cases [setting HANDOFF_CASES ""]
  set output_path [setting HANDOFF_CHECK_REPORT ""]
  if {$cases eq ""} {
    foreach level {sdm_tile sdm_top} {
      foreach mode {func shift} {
        foreach corner [setting HANDOFF_CHECK_CORNERS {SS TT FF}] {
          lappend cases $level:$mode:$corner
        }
      }
    }
  }

  set lines {}
  lappend lines "Worst slack in ps of the source constraints (src) and the hand-off SDC (h/o);"
  lappend lines "unconstrained endpoints of each; rows compared, the endpoint and port slacks"
  lappend lines "of both tables; largest difference of any row in ps. Equal within $::check_tolerance ps."
  lappend lines [format "%-9s %-6s %-6s %10s %10s %10s %10s %6s %6s %8s %10s  %s" \
    level mode corner "setup src" "setup h/o" "hold src" "hold h/o" "unc." "unc." rows "largest" verdict]
  set problems {}
  foreach case $cases {
    lassign [split $case :] level mode corner
    set label [list $level $mode $corner]
    set tail [file join $level ${mode}_$corner check.rpt]
    if {[catch {compare_case [file join $source_root $tail] [file join $view_root $tail] $label} result]} {
      lappend problems "MISSING $label: comparison stopped: $result"
      continue
    }
    lassign $result row found
    if {$row ne ""} {
      lappend lines $row
    }
    lappend problems {*}$found
  }
  lappend lines {*}$problems
  if {[llength $cases] == 0} {
    lappend problems "MISSING no case to compare"
  }
  set ok [expr {[llength $problems] == 0}]
  lappend lines [expr {$ok ? "PASS hand-off SDC: [llength $cases] cases equal" : "FAIL hand-off SDC: [llength $problems] problem(s)"}]

  foreach line $lines {
    puts $line
  }
  # The report keeps its name on a pass alone, as flat timing's do
  if {$output_path ne ""} {
    file mkdir [file dirname $output_path]
    file delete -force $output_path $output_path.failed
    set handle [open $output_path.part w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $output_path.part [expr {$ok ? $output_path : "$output_path.failed"}]
  }
  return $ok
}

# -----------------------------------------------------------------------------
# Bad view
# -----------------------------------------------------------------------------

# Copy of a hand-off SDC with the first -max input delay moved by
# HANDOFF_SHIFT_PS, for the comparison to refuse
proc shift_budget {} {
  set source [setting HANDOFF_SDC ""]
  set target [setting HANDOFF_SHIFTED_SDC ""]
  set shift [setting HANDOFF_SHIFT_PS 10]
  set handle [open $source r]
  set lines [split [read $handle] \n]
  close $handle
  set index [lsearch -regexp $lines {^set_input_delay \S+ .* -max }]
  if {$index < 0} {
    puts "FAIL no -max input delay in $source"
    return 0
  }
  set line [lindex $lines $index]
  regexp {^set_input_delay (\S+) (.*)$} $line -> value rest
  set moved [format %.4f [expr {$value + $shift}]]
  lset lines $index "set_input_delay $moved $rest"
  file mkdir [file dirname $target]
  set handle [open $target w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "moved input delay $value to $moved ps in $target"
  return 1
}

# -----------------------------------------------------------------------------
# Entry
# -----------------------------------------------------------------------------

switch -- [setting HANDOFF_STEP session] {
  session { set ok [check_session] }
  compare { set ok [compare] }
  shift   { set ok [shift_budget] }
  default {
    puts "FAIL unknown HANDOFF_STEP"
    set ok 0
  }
}
exit [expr {$ok ? 0 : 1}]
