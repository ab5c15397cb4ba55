# -----------------------------------------------------------------------------
# bound.tcl : crosstalk delay bound, one timer session a mode and corner
# -----------------------------------------------------------------------------
# Usage (from the project's root, SIGNOFF_HOME set for the SDC's sdc.tcl):
#   XT_SCOPE=tile|flat SIGNOFF_MODE=func|shift XT_CORNER=SS|FF \
#   XT_LATE=late.spef XT_EARLY=early.spef XT_WORK=DIR \
#   TILE_NETLIST=... TILE_SDC=... [TOP_NETLIST=... TOP_SDC=...] \
#     sta -no_init -no_splash -threads 3 -exit scripts/xtalk/bound.tcl
#
# The bound (the architecture, section 12, item 3; design review DR-17):
# late arrivals take every coupling at twice its value and early arrivals
# at zero, on clock and data paths alike. The two parasitics sets are read
# as the timer's max and min parasitics, so the launch clock and data of a
# setup check are late and its capture clock early, and the reverse for
# hold; common-path pessimism removal credits the shared clock path alone.
# The specification's uncertainties and the flow's derates come from the
# SDC unchanged.
#
# In flat scope XT_LATE and XT_EARLY are one SPEF each for the whole
# design (the merged layout, design review DR-18), read without -path. In
# tile scope they are the tile's own.
#
# Outputs in XT_WORK: bound.rpt (or bound.rpt.failed), effective.sdc,
# failing.tsv (every endpoint with a negative slack, for mends), and
# drivers.tsv: for every driving pin and input port, its net, cell, clock
# network flag, logic state under the mode's case analysis, switching
# windows by clock edge and its fastest and slowest transition. The
# refinement and the glitch check read that table.
#
# The session fails (exit 1, or 2 when it stops early) on a missing input, a SPEF or SDC warning, a
# loaded driver without parasitics, an unclocked register, an
# unconstrained endpoint, or any negative slack.

set ::timing_procs_only 1
source [file join [file dirname [info script]] .. flat_timing.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Files the scope reads, under the keys that flat_timing.tcl's procedures
# use, plus the two parasitics sets
proc bound_inputs {scope} {
  set inputs [dict create tile_netlist [required TILE_NETLIST]]
  switch -- $scope {
    tile {
      dict set inputs tile_sdc [required TILE_SDC]
    }
    flat {
      dict set inputs top_netlist [required TOP_NETLIST]
      dict set inputs top_sdc [required TOP_SDC]
    }
    default {
      error "XT_SCOPE must be tile or flat, not '$scope'"
    }
  }
  dict set inputs late_spef [required XT_LATE]
  dict set inputs early_spef [required XT_EARLY]
  return $inputs
}

# Liberty, netlists and both parasitics sets
# Returns the tile instances (flat) or an empty list (tile).
proc read_bound_design {scope inputs corner liberty_dir} {
  section inputs
  out "scope $scope, mode $::env(SIGNOFF_MODE), corner $corner, couplings late x2 and early x0"
  dict for {key path} $inputs {
    file_line $key $path
  }

  section liberty
  set netlists [dict values [dict filter $inputs key *_netlist]]
  set libraries [read_kit $corner [netlist_flavours $netlists] $liberty_dir]
  if {$scope eq "flat"} {
    # The SRAM has a typical view only; the SDC derates it.
    lappend libraries [file join [kit_dir] fakeregfile_128x64.lib]
    read_liberty [lindex $libraries end]
  }
  foreach path $libraries {
    out "read $path"
  }

  read_verilog [dict get $inputs tile_netlist]
  set top sdm_tile
  if {$scope eq "flat"} {
    read_verilog [dict get $inputs top_netlist]
    set top sdm_top
  }
  if {![link_design $top]} {
    error "link of $top failed"
  }
  set tiles {}
  if {$scope eq "flat"} {
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sdm_tile" *] { get_full_name $cell }]]
    if {[llength $tiles] != [setting TILE_COUNT 8]} {
      error "[llength $tiles] sdm_tile instances, [setting TILE_COUNT 8] expected"
    }
  }
  figure leaf_instances [sta::network_leaf_instance_count]

  # Late set as the timer's max parasitics, early set as its min
  section parasitics
  set design [expr {$scope eq "flat" ? "sdm_top" : "sdm_tile"}]
  read_parasitics [dict get $inputs late_spef] $design -max
  read_parasitics [dict get $inputs early_spef] $design -min
  out "late (max) [dict get $inputs late_spef]"
  out "early (min) [dict get $inputs early_spef]"
  check_annotation
  return $tiles
}

# -----------------------------------------------------------------------------
# Driver table
# -----------------------------------------------------------------------------
# One line for each driving pin and each input port. Windows come from the
# timer's arrivals by clock edge: "(clk_core ^) r 150.51:377.49 f ..." gives
# the earliest and latest arrival of each transition after that edge.

proc arrival_windows {object} {
  set text [captured [list report_arrival $object]]
  set windows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    # An arrival that no clock launches (a constant's, or an input's
    # without a clock) is kept under the name 'unclocked', which overlaps
    # every other window.
    if {[regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $line -> r0 r1 f0 f1]} {
      set clock unclocked
      set edge ^
    } elseif {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge r0 r1 f0 f1]} {
      error "arrival line not understood: $line"
    }
    foreach {tag low high} [list r $r0 $r1 f $f0 $f1] {
      if {$low eq "---" || $high eq "---"} {
        continue
      }
      lappend windows "$clock$edge$tag:[format %.2f $low]:[format %.2f $high]"
    }
  }
  return [join $windows ,]
}

proc slew_pair {object} {
  set low {}
  set high {}
  foreach transition {rise fall} {
    set fast [get_property $object slew_min_$transition]
    set slow [get_property $object slew_max_$transition]
    if {$fast ne "" && $slow ne ""} {
      lappend low $fast
      lappend high $slow
    }
  }
  if {[llength $low] == 0} {
    return {- -}
  }
  return [list [format %.2f [tcl::mathfunc::min {*}$low]] [format %.2f [tcl::mathfunc::max {*}$high]]]
}

# Logic state under the mode's case analysis: const0, const1 or switching
proc logic_state {pin} {
  set value [sta::pin_sim_logic_value $pin]
  switch -- $value {
    0 { return const0 }
    1 { return const1 }
    default { return switching }
  }
}

# Values that case analysis sets on ports, from the constraints as the
# timer holds them; a port under none switches.
proc port_case_values {effective} {
  set values [dict create]
  set handle [open $effective r]
  foreach line [split [read $handle] \n] {
    if {![string match set_case_analysis* $line]} {
      continue
    }
    if {![regexp {^set_case_analysis (\S+) \[get_ports \{?([^\}\]]*)\}?\]$} $line -> value names]} {
      error "case analysis line not understood: $line"
    }
    foreach name $names {
      dict set values $name [expr {$value in {0 zero} ? "const0" : "const1"}]
    }
  }
  close $handle
  return $values
}

# Driving cells of input ports, from the constraints as the timer holds them
proc port_driving_cells {effective} {
  set cells [dict create]
  set handle [open $effective r]
  foreach line [split [read $handle] \n] {
    if {![string match set_driving_cell* $line]} {
      continue
    }
    if {![regexp -- {-lib_cell (\S+)} $line -> cell]} {
      error "driving cell line not understood: $line"
    }
    foreach {-> names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      foreach name $names {
        dict set cells $name $cell
      }
    }
    foreach {-> name} [regexp -all -inline {get_ports ([^\s\{\]]+)\]} $line] {
      dict set cells $name $cell
    }
  }
  close $handle
  return $cells
}

proc write_drivers {path effective} {
  section drivers
  set port_cells [port_driving_cells $effective]
  set port_states [port_case_values $effective]
  set handle [open $path.part w]
  puts $handle [join {driver net cell clock_network state windows slew_min_ps slew_max_ps} \t]
  set count 0
  set clocks 0
  set constants 0
  set quiet_windows 0

  # A port is on a clock network where a clock is defined on it.
  set sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }

  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input inout}} {
      continue
    }
    set name [get_full_name $port]
    set cell [expr {[dict exists $port_cells $name] ? "port:[dict get $port_cells $name]" : "port:-"}]
    set network [dict exists $sources [get_full_name $port]]
    set state [expr {[dict exists $port_states $name] ? [dict get $port_states $name] : "switching"}]
    set windows [arrival_windows $port]
    lassign [slew_pair $port] fast slow
    puts $handle [join [list $name $name $cell $network $state [expr {$windows eq "" ? "-" : $windows}] $fast $slow] \t]
    incr count
  }

  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    # An output left open has no net, which the timer gives as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set network [expr {[llength [get_property $pin clocks]] > 0}]
    set state [logic_state $pin]
    set windows [arrival_windows $pin]
    lassign [slew_pair $pin] fast slow
    puts $handle [join [list [get_full_name $pin] [get_full_name $net] $cell $network $state \
                          [expr {$windows eq "" ? "-" : $windows}] $fast $slow] \t]
    incr count
    incr clocks $network
    if {$state ne "switching"} {
      incr constants
    } elseif {$windows eq ""} {
      incr quiet_windows
    }
  }
  close $handle
  file rename -force $path.part $path
  figure drivers $count
  figure clock_network_drivers $clocks
  figure constant_drivers $constants
  figure drivers_without_window $quiet_windows
  out "driver table: $path"
}

# -----------------------------------------------------------------------------
# Failing endpoints
# -----------------------------------------------------------------------------
# Every endpoint whose worst setup or hold slack under the bound is
# negative, with its startpoint, so that a mend can be aimed at that pin.

proc write_failing {path} {
  set handle [open $path.part w]
  puts $handle [join {check endpoint startpoint slack_ps} \t]
  set count 0
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      puts $handle [join [list $check [get_full_name [get_property $path_end endpoint]] \
                            [get_full_name [get_property $path_end startpoint]] \
                            [format %.2f [get_property $path_end slack]]] \t]
      incr count
    }
  }
  close $handle
  file rename -force $path.part $path
  figure failing_endpoints_listed $count
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

proc bound_session {} {
  set scope [required XT_SCOPE]
  set corner [required XT_CORNER]
  set mode [required SIGNOFF_MODE]
  set work_dir [required XT_WORK]
  file mkdir $work_dir
  report_open [file join $work_dir bound.rpt]
  set started [clock milliseconds]

  if {[catch {
    set inputs [bound_inputs $scope]
    read_bound_design $scope $inputs $corner [file join $work_dir liberty]
    set timing_scope [expr {$scope eq "flat" ? "flat" : "sdm_tile"}]
    read_constraints $timing_scope $inputs $work_dir
    check_clocks
    set setup [report_slack setup $timing_scope]
    set hold [report_slack hold $timing_scope]
    section classes
    report_classes setup $setup
    report_classes hold $hold
    section paths
    report_class_paths setup $setup
    report_class_paths hold $hold
    write_failing [file join $work_dir failing.tsv]
    write_drivers [file join $work_dir drivers.tsv] [file join $work_dir effective.sdc]
  } message]} {
    fail "session stopped: $message"
    set ::stopped 1
  }
  figure session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  return [report_close]
}

# Exit 0 when every slack holds, 1 when the session ran and a slack or
# check failed, 2 when it could not run to its end (the refinement then has
# no driver table to read).
# Another script may source this file for its procedures alone.
if {![info exists ::bound_procs_only]} {
  set ::stopped 0
  set ok [bound_session]
  exit [expr {$::stopped ? 2 : ($ok ? 0 : 1)}]
}
