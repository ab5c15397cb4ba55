# -----------------------------------------------------------------------------
# tile_paths.tcl : every failing path of a tile under the crosstalk bound
# -----------------------------------------------------------------------------
# Usage, one session a mode and corner (from the project's root):
#   SIGNOFF_MODE=func XT_CORNER=SS XT_LATE=late.spef XT_EARLY=early.spef \
#   TILE_NETLIST=final.v TILE_SDC=C.sdc PATHS_REPORT=R \
#     sta -no_init -no_splash -threads 3 -exit scripts/xtalk/tile_paths.tcl
#
# The late set (couplings at twice their value) is read as the timer's max
# parasitics and the early set (couplings at zero) as its min, as the
# bound does. The report holds the worst path of every endpoint whose
# setup or hold slack is under XT_GUARD ps (0 by default), clock paths
# expanded, with each driver's load. Beside it, PATHS_REPORT's root with
# .tsv gets every driving pin with its net, cell and worst setup and hold
# slack under the bound. scripts/xtalk/tile_nets.py reads both. Negative
# slack is the figure sought here, not a failure. The session fails on a
# missing input, a SPEF or SDC warning, a loaded driver without parasitics
# or an unconstrained endpoint.

set ::timing_procs_only 1
source [file join [file dirname [info script]] .. flat_timing.tcl]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Liberty, netlist and both parasitics sets
proc read_tile {inputs corner liberty_dir} {
  section inputs
  out "scope sdm_tile, mode $::env(SIGNOFF_MODE), corner $corner, couplings late x2 and early x0"
  dict for {key path} $inputs {
    file_line $key $path
  }

  section liberty
  set netlist [dict get $inputs tile_netlist]
  foreach path [read_kit $corner [netlist_flavours [list $netlist]] $liberty_dir] {
    out "read $path"
  }
  read_verilog $netlist
  if {![link_design sdm_tile]} {
    error "link of sdm_tile failed"
  }
  figure leaf_instances [sta::network_leaf_instance_count]

  section parasitics
  read_parasitics [dict get $inputs late_spef] sdm_tile -max
  read_parasitics [dict get $inputs early_spef] sdm_tile -min
  out "late (max) [dict get $inputs late_spef]"
  out "early (min) [dict get $inputs early_spef]"
  check_annotation
}

# Worst path of each endpoint under the guard
# The count comes from the endpoint search, so that the parser can check
# that it read as many paths as there are.
proc report_failing {side guard} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
              -endpoint_path_count 1 -slack_max $guard]
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  section failing_$side
  figure ${side}_guard $guard
  figure ${side}_paths [llength $ends]
  figure ${side}_failing $failing
  if {[llength $ends] == 0} {
    return
  }
  out [captured [list report_checks -path_delay $delay -group_path_count 100000000 \
                   -endpoint_path_count 1 -slack_max $guard -format full_clock_expanded \
                   -fields {cap} -digits 3]]
}

# Driving pins and input ports with their worst slacks under the bound
# A pin that no timed path passes has no slack and is written as INF.
proc write_driver_slacks {path} {
  set out [open $path.part w]
  puts $out "pin\tnet\tcell\tsetup_ps\thold_ps"
  set count 0

  # An input port's net carries the port's name
  set rows {}
  foreach port [get_ports -filter "direction == input"] {
    lappend rows [list $port [get_nets -quiet [get_full_name $port]] port]
  }
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    lappend rows [list $pin [get_nets -quiet -of_objects $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  }

  foreach row $rows {
    lassign $row pin net cell
    # An open output (a half adder's unused carry, say) has the net NULL
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "INF"}]
    }
    puts $out [join [list [get_full_name $pin] [get_full_name $net] $cell {*}$slacks] \t]
    incr count
  }
  close $out
  file rename -force $path.part $path
  figure driver_rows $count
}

proc paths_session {} {
  set corner [required XT_CORNER]
  set ::env(SIGNOFF_MODE) [required SIGNOFF_MODE]
  set report [required PATHS_REPORT]
  set work_dir [file rootname $report].work
  file mkdir $work_dir
  report_open $report
  if {[catch {
    set inputs [dict create \
      tile_netlist [required TILE_NETLIST] \
      tile_sdc     [required TILE_SDC] \
      late_spef    [required XT_LATE] \
      early_spef   [required XT_EARLY]]
    read_tile $inputs $corner [file join $work_dir liberty]
    read_constraints sdm_tile $inputs $work_dir
    check_clocks
    set guard [setting XT_GUARD 0]
    report_failing setup $guard
    report_failing hold $guard
    section drivers
    write_driver_slacks [file rootname $report].tsv
  } message]} {
    fail "session stopped: $message"
  }
  return [report_close]
}

exit [expr {[paths_session] ? 0 : 1}]
