# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew per level and flat
# -----------------------------------------------------------------------------
# Usage, one session for each scope and corner:
#   TIMING_SCOPE=flat TIMING_CORNER=SS \
#     sta -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl
#   CLOCK_STEP=summary tclsh scripts/clock_report.tcl
# Scopes, inputs and parasitics sets are those of flat_timing.tcl. Arrivals
# are taken at register clock pins, rising edge, as the midpoint of the
# early and the late arrival with the SDC's derates, the figure that the
# port budgets count from. Skew here is the spread of those arrivals
# (latest less earliest) over a group of registers.
# A session exits 1 when it cannot run, a register has no clock or no
# arrival, or a clock reaches no register; the summary exits 1 when a
# report is missing, failed or lacks a section.

set clock_sections {inputs liberty parasitics constraints clocks insertion tiles}
set ::timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2}] $early $late]
}

# Kind of a clock sink: a register of the level, a register inside a tile
# (flat), an SRAM clock pin, or a tile's clock pin on its timing view
proc sink_kind {pin scope} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $cell]} {
    return sram
  }
  if {$cell eq "sdm_tile"} {
    return view
  }
  if {$scope eq "flat" && [string match u_tile*/* [get_full_name $pin]]} {
    return tile
  }
  return register
}

# Clock pins of the SRAMs, both of them: the timer lists as a register
# only the one that launches data
proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# {clock {kind {pin {mid early late}}}} over every register clock pin
proc sink_arrivals {scope} {
  set found [dict create]
  set sinks [dict create]
  foreach pin [concat [all_registers -clock_pins] [sram_clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [dict values $sinks] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "no clock at [get_full_name $pin]"
    }
    set kind [sink_kind $pin $scope]
    foreach clock $clocks {
      dict set found [get_name $clock] $kind [get_full_name $pin] [midpoint $pin]
    }
  }
  return $found
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# -----------------------------------------------------------------------------
# Tile views
# -----------------------------------------------------------------------------
# A tile's view gives its registers' least and most latency from the clock
# pin as min_clock_tree_path and max_clock_tree_path, rising tables over
# the pin's input slew. Returns {slews least most}.

proc liberty_values {text} {
  return [lmap value [split [string map {\" "" " " ""} $text] ,] { string trim $value }]
}

proc view_insertion {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text where]} {
    error "no clk_core pin in $path"
  }
  set pin_text [string range $text [lindex $where 1] end]
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $pin_text]
    if {$at < 0 || ![regexp {cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
                       [string range $pin_text $at end] -> template values]} {
      error "no rising ${kind}_clock_tree_path on clk_core in $path"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $at end] -> slews]} {
      error "no template $template in $path"
    }
    lappend tables [liberty_values $values]
  }
  return [list [liberty_values $slews] {*}$tables]
}

# Linear in slew, held at the table's ends
proc table_at {slews values slew} {
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set upper [lindex $slews $index]
    if {$slew <= $upper} {
      set lower [lindex $slews [expr {$index - 1}]]
      set low [lindex $values [expr {$index - 1}]]
      set high [lindex $values $index]
      return [expr {$low + ($high - $low) * ($slew - $lower) / ($upper - $lower)}]
    }
  }
  return [lindex $values end]
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Where the clock enters a tile: its clock pin on a view, or the leaf pins
# that the tile's clk_core net reaches inside the tile netlist
proc tile_entry {tile scope} {
  if {$scope eq "sdm_top"} {
    return [get_pins $tile/clk_core]
  }
  set net [expr {$scope eq "flat" ? "$tile/clk_core" : "clk_core"}]
  set entries {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend entries $pin
    }
  }
  if {[llength $entries] != 1} {
    error "[llength $entries] clock entry pins in $tile, one expected"
  }
  return [lindex $entries 0]
}

proc report_insertion {arrivals} {
  section insertion
  out [format "%-8s %-9s %7s %9s %9s %9s %9s %9s %9s" clock kind count min mean max spread "early min" "late max"]
  dict for {clock kinds} $arrivals {
    set all {}
    dict for {kind pins} $kinds {
      set mids [lmap entry [dict values $pins] { lindex $entry 0 }]
      set earlies [lmap entry [dict values $pins] { lindex $entry 1 }]
      set lates [lmap entry [dict values $pins] { lindex $entry 2 }]
      lassign [statistics $mids] count low mean high
      out [format "%-8s %-9s %7d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $clock $kind $count $low $mean $high \
        [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
      figure ${clock}_${kind}_count $count
      figure ${clock}_${kind}_min [ps $low]
      figure ${clock}_${kind}_mean [ps $mean]
      figure ${clock}_${kind}_max [ps $high]
      figure ${clock}_${kind}_spread [ps [expr {$high - $low}]]
      if {$kind in {register tile}} {
        lappend all {*}$mids
      }
    }

    # Every register of the clock at once, the tiles' with the top's
    if {[llength $all] == 0} {
      fail "$clock reaches no register"
      continue
    }
    lassign [statistics $all] count low mean high
    figure ${clock}_all_registers_spread [ps [expr {$high - $low}]]
  }
}

# Each tile's clock entry and its registers, measured (sdm_tile, flat) or
# as its view gives them (sdm_top). The view's tables are the tile's least
# latency with the early derate and its most with the late one, so they
# are set beside the measured earliest early and latest late insertion.
proc report_tiles {scope tiles arrivals inputs} {
  section tiles
  if {$scope eq "sdm_tile"} {
    set tiles [list sdm_tile]
  }
  if {$scope eq "sdm_top"} {
    lassign [view_insertion [dict get $inputs tile_view]] slews least most
    out "view [dict get $inputs tile_view]: clock tree path tables over slew $slews"
  }
  out [format "%-9s %8s %7s | %8s %8s %8s | %8s %8s %8s | %8s %8s" tile entry slew \
    "reg min" "reg mean" "reg max" "ins min" "ins mean" "ins max" "early" "late"]
  set core [dict get $arrivals clk_core]
  set tile_means {}
  foreach tile $tiles {
    set entry [tile_entry $tile $scope]
    lassign [midpoint $entry] at entry_early entry_late
    set slew [get_property $entry slew_max_rise]
    if {$scope eq "sdm_top"} {
      # Registers as the view gives them
      set early [table_at $slews $least $slew]
      set late [table_at $slews $most $slew]
      set low [expr {$at + $early}]
      set high [expr {$at + $late}]
      set mean [expr {($low + $high) / 2}]
    } else {
      set kind [expr {$scope eq "flat" ? "tile" : "register"}]
      set prefix [expr {$scope eq "flat" ? "$tile/*" : "*"}]
      set mids {}
      set earlies {}
      set lates {}
      dict for {pin values} [dict get $core $kind] {
        if {[string match $prefix $pin]} {
          lassign $values mid register_early register_late
          lappend mids $mid
          lappend earlies $register_early
          lappend lates $register_late
        }
      }
      lassign [statistics $mids] count low mean high
      set early [expr {[tcl::mathfunc::min {*}$earlies] - $entry_early}]
      set late [expr {[tcl::mathfunc::max {*}$lates] - $entry_late}]
    }
    lappend tile_means $mean
    out [format "%-9s %8.2f %7.2f | %8.2f %8.2f %8.2f | %8.2f %8.2f %8.2f | %8.2f %8.2f" $tile $at $slew \
      $low $mean $high [expr {$low - $at}] [expr {$mean - $at}] [expr {$high - $at}] $early $late]
    figure ${tile}_entry [ps $at]
    figure ${tile}_insertion_min [ps [expr {$low - $at}]]
    figure ${tile}_insertion_mean [ps [expr {$mean - $at}]]
    figure ${tile}_insertion_max [ps [expr {$high - $at}]]
    figure ${tile}_insertion_early [ps $early]
    figure ${tile}_insertion_late [ps $late]
  }

  # The tiles' registers against the top's own
  if {$scope ne "sdm_tile"} {
    set top_values [lmap values [dict values [dict get $core register]] { lindex $values 0 }]
    lassign [statistics $top_values] count low top_mean high
    lassign [statistics $tile_means] count low tiles_mean high
    figure tiles_after_top_registers [ps [expr {$tiles_mean - $top_mean}]]
    out "tiles' register mean [ps $tiles_mean] ps, top register mean [ps $top_mean] ps, difference [ps [expr {$tiles_mean - $top_mean}]] ps"
  }
  return $tile_means
}

# -----------------------------------------------------------------------------
# Boundary registers
# -----------------------------------------------------------------------------
# The top's registers that launch into a tile's data inputs or capture its
# data outputs, clock and scan pins aside. The tile's port budgets assume
# their clock within 30 ps of the tile's mean register arrival (Port
# budgets, section 2.4), and the specification obliges the top to hold it.
# A session reports the largest offset; the summary fails on any offset
# beyond the limit, in either parasitics set and at every corner.

set boundary_limit 30.0

proc register_clock_pin {pin} {
  if {[get_property $pin is_clock]} {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

# Leaf pins where a tile port's signal is used (inputs) or made (outputs)
proc port_leaf_pins {tile port direction scope} {
  if {$scope eq "sdm_top"} {
    return [get_pins $tile/$port]
  }
  set wanted [expr {$direction eq "input" ? "input" : "output"}]
  set leaves {}
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/$port]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Clock gates take data from the tiles too, but they are no registers, so
# only register clock pins count.
proc boundary_registers {tile scope} {
  set found [dict create launch {} capture {}]
  if {![info exists ::register_pins]} {
    foreach pin [all_registers -clock_pins] {
      set ::register_pins([get_full_name $pin]) 1
    }
  }
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    if {[string match clk_core $port] || [string match scan_* $port]} {
      continue
    }
    set direction [get_property $pin direction]
    set leaves [port_leaf_pins $tile $port $direction $scope]
    if {[llength $leaves] == 0} {
      continue
    }
    if {$direction eq "input"} {
      set others [get_fanin -to $leaves -flat -startpoints_only]
      set side launch
    } else {
      set others [get_fanout -from $leaves -flat -endpoints_only]
      set side capture
    }
    foreach other $others {
      if {[get_property $other is_port] || [string match u_tile* [get_full_name $other]]} {
        continue
      }
      set clock_pin [register_clock_pin $other]
      if {$clock_pin ne "" && [info exists ::register_pins([get_full_name $clock_pin])]} {
        dict set found $side [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

proc report_boundary {scope tiles tile_means} {
  section boundary
  out [format "%-9s %9s | %-7s %6s %9s %9s %9s" tile "reg mean" side count "min off" "max off" "worst"]
  set worst 0.0
  foreach tile $tiles mean $tile_means {
    dict for {side pins} [boundary_registers $tile $scope] {
      if {[dict size $pins] == 0} {
        fail "$tile: no $side register found"
        continue
      }
      set offsets [lmap pin [dict values $pins] { expr {[lindex [midpoint $pin] 0] - $mean} }]
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set far [expr {max(abs($low), abs($high))}]
      set worst [expr {max($worst, $far)}]
      out [format "%-9s %9.2f | %-7s %6d %9.2f %9.2f %9.2f" $tile $mean $side [dict size $pins] $low $high $far]
    }
  }
  figure boundary_worst_offset [ps $worst]
  if {$worst > $::boundary_limit} {
    out "NOTE a boundary register lies [ps $worst] ps from its tile's mean register arrival, beyond the specification's $::boundary_limit ps"
  }
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# Functional mode: the trees are the same in shift mode, where only the
# periods and the scan enable's case change.

proc clock_session {} {
  set scope [setting TIMING_SCOPE flat]
  set corner [setting TIMING_CORNER SS]
  set parasitics [setting TIMING_PARASITICS flow]
  set ::env(SIGNOFF_MODE) func
  set flat_dir [setting FLAT_DIR build/flat]
  set work_dir [file join $flat_dir clocks $parasitics $scope $corner]
  file mkdir $work_dir
  report_open [setting CLOCK_REPORT [file join $work_dir clocks.rpt]]
  set started [clock milliseconds]

  if {[catch {
    set inputs [timing_inputs $scope $corner $parasitics]
    set tiles [read_design $scope $inputs $corner [file join $flat_dir liberty]]
    read_constraints $scope $inputs $work_dir
    check_clocks
    set arrivals [sink_arrivals $scope]
    report_insertion $arrivals
    set tile_means [report_tiles $scope $tiles $arrivals $inputs]
    if {$scope ne "sdm_tile"} {
      report_boundary $scope $tiles $tile_means
    }
  } message]} {
    fail "session stopped: $message"
  }
  figure session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  return [report_close]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Rows of one session's report; problems go to the caller's list
proc summary_rows {parasitics scope corner signoff problems_name} {
  upvar 1 $problems_name problems
  set path [file join [setting FLAT_DIR build/flat] clocks $parasitics $scope $corner clocks.rpt]
  set sections $::clock_sections
  if {$scope ne "sdm_tile"} {
    lappend sections boundary
  }
  lassign [report_figures $path $sections] state figures
  if {$state ne "ok"} {
    lappend problems $figures
    return {}
  }
  set rows {}
  set row "%-8s %-8s %-6s %-8s %-9s %7s %9s %9s %9s %9s %11s"
  foreach clock {clk_core clk_fab} {
    foreach kind {register tile sram view} {
      if {![dict exists $figures ${clock}_${kind}_count]} {
        continue
      }
      set reference ""
      set key clock_arrival_${clock}_func_${corner}_ns
      if {$kind eq "register" && $scope ne "flat" && [dict exists $signoff $scope $key]} {
        set reference [format %.2f [expr {1000 * [dict get $signoff $scope $key]}]]
      }
      lappend rows [format $row $parasitics $scope $corner $clock $kind \
        [dict get $figures ${clock}_${kind}_count] [dict get $figures ${clock}_${kind}_min] \
        [dict get $figures ${clock}_${kind}_mean] [dict get $figures ${clock}_${kind}_max] \
        [dict get $figures ${clock}_${kind}_spread] $reference]
    }
    if {$scope eq "flat"} {
      lappend rows [format $row $parasitics $scope $corner $clock "all regs" "" "" "" "" \
        [dict get $figures ${clock}_all_registers_spread] ""]
    }
  }
  if {[dict exists $figures tiles_after_top_registers]} {
    set worst [dict get $figures boundary_worst_offset]
    lappend rows [format "%-8s %-8s %-6s tiles' mean after the top's %s ps; boundary registers within %s ps of their tile's mean" \
      $parasitics $scope $corner [dict get $figures tiles_after_top_registers] $worst]
    # The specification's obligation on the top, which the tile's budgets rest on
    if {$worst > $::boundary_limit} {
      lappend problems "$parasitics $scope $corner: a boundary register lies $worst ps from its tile's mean, beyond $::boundary_limit ps"
    }
  }
  return $rows
}

proc clock_summary {} {
  set corners [setting CLOCK_CORNERS {SS TT FF}]
  set sets [setting FLAT_PARASITICS {flow signoff}]
  set problems {}
  set signoff [dict create sdm_top [signoff_figures sdm_top] sdm_tile [signoff_figures sdm_tile]]
  set lines {}
  lappend lines "Clock arrival at register clock pins in ps, midpoint of early and late; spread = latest less earliest."
  lappend lines [format "%-8s %-8s %-6s %-8s %-9s %7s %9s %9s %9s %9s %11s" \
    parasit. scope corner clock kind count min mean max spread "s/o mean"]
  foreach parasitics $sets {
    foreach scope {sdm_tile sdm_top flat} {
      foreach corner $corners {
        lappend lines {*}[summary_rows $parasitics $scope $corner $signoff problems]
      }
    }
  }
  set output [open [file join [setting FLAT_DIR build/flat] clock_report.rpt] w]
  foreach line $lines {
    puts $output $line
    puts $line
  }
  foreach problem [lsort -unique $problems] {
    puts $output "FAIL $problem"
    puts "FAIL $problem"
  }
  set verdict [expr {[llength $problems] ? "FAIL clock report: [llength $problems] problem(s)" : "PASS clock report"}]
  puts $output $verdict
  puts $verdict
  close $output
  return [expr {[llength $problems] == 0}]
}

# -----------------------------------------------------------------------------
# Entry
# -----------------------------------------------------------------------------

if {[setting CLOCK_STEP session] eq "summary"} {
  set ok [clock_summary]
} else {
  set ok [clock_session]
}
exit [expr {$ok ? 0 : 1}]
