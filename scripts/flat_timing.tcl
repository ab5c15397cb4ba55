# -----------------------------------------------------------------------------
# flat_timing.tcl : flat and per-level static timing of sdm_top
# -----------------------------------------------------------------------------
# Usage, one session for each scope, mode and corner:
#   TIMING_SCOPE=flat SIGNOFF_MODE=func TIMING_CORNER=SS \
#     sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
#   FLAT_STEP=summary tclsh scripts/flat_timing.tcl
# TIMING_SCOPE is flat (the top netlist with the eight tile netlists), sdm_top
# (the top with the tiles' timing views) or sdm_tile (the tile alone).
# TIMING_PARASITICS is flow (each routed level's netlist and SPEF, the
# default) or signoff (the netlist and SPEF that sign-off wrote).
# A session exits 1 when an input is missing, a constraint or SPEF line
# fails to read, a loaded net has no parasitics, a register has no clock,
# an endpoint is unconstrained, or any slack is negative. The summary exits
# 1 when a session's report is missing, failed or lacks a section.

set flat_sections {inputs liberty parasitics constraints clocks setup hold classes paths}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs of one scope, corner and parasitics set
# The flow's set is each routed level's netlist and its own extraction.
# The sign-off set is the netlist and SPEF that sign-off wrote for each
# level and corner, so that it pairs with sign-off's own figures.
proc timing_inputs {scope corner parasitics} {
  set inputs [dict create \
    top_netlist  [setting TOP_NETLIST  build/sdm_top/final/sdm_top.v] \
    tile_netlist [setting TILE_NETLIST build/sdm_tile/final/sdm_tile.v] \
    tile_view    [setting TILE_VIEW    build/sdm_tile/views/sdm_tile_[string tolower $corner].lib] \
    top_sdc      [setting TOP_SDC      constraints/sdm_top.sdc] \
    tile_sdc     [setting TILE_SDC     constraints/sdm_tile.sdc]]
  switch -- $parasitics {
    flow {
      dict set inputs top_spef  [setting TOP_SPEF  build/sdm_top/final/sdm_top.spef]
      dict set inputs tile_spef [setting TILE_SPEF build/sdm_tile/final/sdm_tile.spef]
    }
    signoff {
      dict set inputs top_netlist  [setting TOP_NETLIST  build/signoff/sdm_top/layout/final.v]
      dict set inputs tile_netlist [setting TILE_NETLIST build/signoff/sdm_tile/layout/final.v]
      dict set inputs top_spef     [setting TOP_SPEF     build/signoff/sdm_top/parasitics/$corner.spef]
      dict set inputs tile_spef    [setting TILE_SPEF    build/signoff/sdm_tile/parasitics/$corner.spef]
    }
    default {
      error "unknown parasitics set '$parasitics' (flow or signoff)"
    }
  }

  # Files each scope reads
  switch -- $scope {
    flat    { set used {top_netlist tile_netlist top_spef tile_spef top_sdc} }
    sdm_top { set used {top_netlist tile_view top_spef top_sdc} }
    sdm_tile { set used {tile_netlist tile_spef tile_sdc} }
    default { error "unknown scope '$scope' (flat, sdm_top or sdm_tile)" }
  }
  return [dict filter $inputs script {key value} { expr {$key in $used} }]
}

# -----------------------------------------------------------------------------
# Report file
# -----------------------------------------------------------------------------
# Each section opens with '== NAME'; figures are 'figure NAME VALUE' lines,
# which the summary reads.

# A report left by an earlier session is removed first, so that a session
# that dies leaves no report that the summary could take for its own.
proc report_open {path} {
  file mkdir [file dirname $path]
  file delete -force $path $path.failed
  set ::report_path $path
  set ::report [open $path.part w]
  set ::failures {}
}

proc out {text} {
  puts $::report $text
  puts $text
}

proc section {name} {
  out ""
  out "== $name"
}

proc figure {name value} {
  out "figure $name $value"
}

proc fail {message} {
  lappend ::failures $message
  out "FAIL $message"
}

# The report becomes NAME.rpt on success and NAME.rpt.failed otherwise,
# so that make redoes a failed session and the summary sees either.
proc report_close {} {
  set ok [expr {[llength $::failures] == 0}]
  section end
  figure failures [llength $::failures]
  out [expr {$ok ? "PASS" : "FAIL [llength $::failures] item(s)"}]
  close $::report
  file delete -force $::report_path $::report_path.failed
  file rename -force $::report_path.part [expr {$ok ? $::report_path : "$::report_path.failed"}]
  return $ok
}

# Text of a command's report, warnings included; an error still stops
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  return $text
}

proc warning_lines {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc ps {value} {
  return [format %.2f $value]
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# The kit's NLDM libraries of the corner, for each threshold flavour that
# the netlists use. Each group keeps the release date that the kit gives it.

set kit_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set kit_flavours {L LVT SL SLVT R RVT}

proc kit_dir {} {
  return [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
}

proc netlist_flavours {paths} {
  set found {}
  foreach path $paths {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
      dict set found $suffix 1
    }
  }
  return [lmap suffix [dict keys $found] { dict get $::kit_flavours $suffix }]
}

# Run-time copy of a sequential library with the clock gates' condition
# taken off GCLK's falling arc. With the stock condition, OpenSTA passes no
# clock through a gate whose ENA or SE is held at 1 (scan_en in shift mode,
# and always-enabled gates), and the registers behind it go untimed.
proc gate_copy {source target_dir} {
  set handle [open $source r]
  set lines [split [read $handle] \n]
  close $handle
  set gates [llength [lsearch -all -regexp $lines {^\s*cell \(ICG}]]
  set kept {}
  set removed 0
  set previous ""
  foreach line $lines {
    if {[string match "*timing_type : combinational_fall;*" $previous]
        && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
      incr removed
      set previous $line
      continue
    }
    lappend kept $line
    set previous $line
  }
  if {$removed != $gates} {
    error "[file tail $source]: $removed gate conditions removed for $gates ICG cells"
  }

  # Written under a temporary name, since sessions run side by side
  file mkdir $target_dir
  set target [file join $target_dir [file tail $source]]
  set temporary $target.[pid]
  set handle [open $temporary w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $temporary $target
  return [list $target $removed]
}

# Reads the kit's cells first: the first library sets the time unit (ps).
proc read_kit {corner flavours liberty_dir} {
  set paths {}
  foreach flavour $flavours {
    foreach {group date} $::kit_groups {
      set stem asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
      set matches [glob -nocomplain [file join [kit_dir] $stem.lib] [file join [kit_dir] $stem.lib.gz]]
      if {[llength $matches] != 1} {
        error "no single Liberty file for $stem in [kit_dir]"
      }
      set path [lindex $matches 0]
      if {$group eq "SEQ"} {
        lassign [gate_copy $path $liberty_dir] path removed
        out "gate arcs unconditioned: $removed in [file tail $path]"
      }
      read_liberty $path
      lappend paths $path
    }
  }
  return $paths
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

proc file_line {key path} {
  if {![file exists $path]} {
    error "$key: no file at $path"
  }
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
  set digest [string range [lindex [exec sha256sum $path] 0] 0 15]
  out [format "%-13s %-55s %11d bytes  %s  sha256 %s" $key $path [file size $path] $stamp $digest]
}

# SPEF *DESIGN line, so that a level's file cannot stand for another's
proc spef_design {path} {
  set handle [open $path r]
  set name ""
  for {set count 0} {$count < 20 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
      break
    }
  }
  close $handle
  return $name
}

proc read_parasitics {path design args} {
  set found [spef_design $path]
  if {$found ne $design} {
    error "$path holds design '$found', not $design"
  }
  set text [captured [list read_spef {*}$args $path]]
  set warnings [warning_lines $text]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading $path, first: [lindex $warnings 0]"
  }
}

# Netlists, views and parasitics of the scope
# Returns the tile instances (flat and sdm_top) or an empty list.
proc read_design {scope inputs corner liberty_dir} {
  section inputs
  out "scope $scope, mode $::env(SIGNOFF_MODE), corner $corner, parasitics [setting TIMING_PARASITICS flow]"
  dict for {key path} $inputs {
    file_line $key $path
  }

  section liberty
  set netlists [dict values [dict filter $inputs key *_netlist]]
  set flavours [netlist_flavours $netlists]
  out "flavours in the netlists: $flavours"
  set libraries [read_kit $corner $flavours $liberty_dir]
  if {$scope ne "sdm_tile"} {
    # The SRAM has a typical view only; the SDC derates it.
    lappend libraries [file join [kit_dir] fakeregfile_128x64.lib]
    read_liberty [lindex $libraries end]
  }
  if {$scope eq "sdm_top"} {
    lappend libraries [dict get $inputs tile_view]
    read_liberty [dict get $inputs tile_view]
  }
  foreach path $libraries {
    out "read $path"
  }

  # Netlists
  set top [expr {$scope eq "sdm_tile" ? "sdm_tile" : "sdm_top"}]
  if {$scope ne "sdm_top"} {
    read_verilog [dict get $inputs tile_netlist]
  }
  if {$scope ne "sdm_tile"} {
    read_verilog [dict get $inputs top_netlist]
  }
  if {![link_design $top]} {
    error "link of $top failed"
  }
  set tiles {}
  if {$scope ne "sdm_tile"} {
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sdm_tile" *] { get_full_name $cell }]]
    set expected [setting TILE_COUNT 8]
    if {[llength $tiles] != $expected} {
      error "[llength $tiles] sdm_tile instances, $expected expected"
    }
  }
  figure leaf_instances [sta::network_leaf_instance_count]
  out "tile instances: $tiles"

  # Parasitics
  section parasitics
  if {$scope eq "sdm_tile"} {
    read_parasitics [dict get $inputs tile_spef] sdm_tile
  } else {
    read_parasitics [dict get $inputs top_spef] sdm_top
  }
  if {$scope eq "flat"} {
    foreach tile $tiles {
      read_parasitics [dict get $inputs tile_spef] sdm_tile -path $tile
    }
  }
  check_annotation
  return $tiles
}

# Every driver with a load must carry parasitics. A driver whose net has no
# other pin and no port (an unused adder carry or SRAM data bit) has no
# wire, so the extraction writes nothing for it; it is counted apart.
proc check_annotation {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood"
  }
  set listed [lsearch -all -inline -regexp [split $text \n] {^\s+\S}]
  set loaded {}
  set dangling 0
  foreach line $listed {
    # A port's net carries the port's name
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set others 0
    if {$net ne ""} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]]
                        + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  figure unannotated_drivers $unannotated
  figure partially_annotated_drivers $partial
  figure unannotated_without_load $dangling
  figure unannotated_loaded [llength $loaded]
  foreach pin [lrange $loaded 0 19] {
    out "  unannotated, loaded: $pin"
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers have no parasitics"
  }
  if {$partial > 0} {
    fail "$partial drivers have parasitics on part of their net only"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The level's SDC is read as it stands, after the parasitics, with the tree
# taken as built so that port budgets count from the mean clock arrival.

proc read_constraints {scope inputs work_dir} {
  section constraints
  if {$::env(SIGNOFF_MODE) ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift"
  }
  set sdc [dict get $inputs [expr {$scope eq "sdm_tile" ? "tile_sdc" : "top_sdc"}]]
  set ::clock_tree_built 1
  set text [captured [list read_sdc $sdc]]
  set warnings [warning_lines $text]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading $sdc, first: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]

  # The constraints as the timer holds them
  set effective [file join $work_dir effective.sdc]
  write_sdc -digits 4 $effective
  out "read $sdc in mode $::env(SIGNOFF_MODE); as held: $effective"
  set handle [open $effective r]
  set lines [split [read $handle] \n]
  close $handle
  foreach pattern {create_clock* set_clock_uncertainty* set_timing_derate* set_case_analysis*} {
    foreach line [lsearch -all -inline -glob $lines $pattern] {
      out "  $line"
    }
  }

  # Port budgets' reference pins and the mean arrival of each clock
  set references {}
  foreach line [lsearch -all -inline -glob $lines "set_*_delay*-reference_pin*"] {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
        || [regexp -- {-reference_pin \[get_pins (\S+)\]} $line -> pin]} {
      dict set references [string trim $pin] 1
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    figure mean_arrival_$name [ps [mean_clock_arrival $name]]
  }
  foreach pin [dict keys $references] {
    set object [get_pins $pin]
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    out "  reference pin $pin at [ps [expr {($early + $late) / 2}]] ps (early [ps $early], late [ps $late])"
  }
  figure reference_pins [dict size $references]
}

# -----------------------------------------------------------------------------
# Clocks and endpoints
# -----------------------------------------------------------------------------

proc check_clocks {} {
  section clocks
  set unclocked {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    incr count
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  figure register_clock_pins $count
  figure unclocked_register_pins [llength $unclocked]
  foreach pin [lrange $unclocked 0 9] {
    out "  no clock: $pin"
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no clock"
  }

  set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops}]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
  figure unconstrained_endpoints $unconstrained
  figure endpoints [sta::endpoint_count]
  if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints"
    out [join [lrange [split $text \n] 0 20] \n]
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Owner of a path's start or end: a port, the top, a tile instance or its
# view
proc owner {pin scope} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  if {$scope eq "sdm_tile"} {
    return tile
  }
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return [expr {$scope eq "sdm_top" ? "view" : $tile}]
  }
  return top
}

# Class of a path by where it starts and ends
proc path_class {start end} {
  if {[string match u_tile* $start] && [string match u_tile* $end]} {
    return [expr {$start eq $end ? "tile>same tile" : "tile>other tile"}]
  }
  set start [expr {[string match u_tile* $start] ? "tile" : $start}]
  set end [expr {[string match u_tile* $end] ? "tile" : $end}]
  return "$start>$end"
}

# Worst path of every endpoint, with its class and capture clock
# Returns a dict: class -> {endpoints violations worst start end}.
proc endpoint_slacks {side scope} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set classes [dict create]
  set clocks [dict create]
  set total 0.0
  set violations 0
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [path_class [owner $start $scope] [owner $end $scope]]
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
    foreach {table key} [list classes $class clocks $clock] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [list 0 0 $slack [get_full_name $start] [get_full_name $end]]
      }
      set entry [dict get [set $table] $key]
      lset entry 0 [expr {[lindex $entry 0] + 1}]
      if {$slack < 0} {
        lset entry 1 [expr {[lindex $entry 1] + 1}]
      }
      dict set $table $key $entry
    }
  }
  return [list [llength $ends] $worst $violations $total $classes $clocks]
}

proc report_slack {side scope} {
  section $side
  lassign [endpoint_slacks $side $scope] count worst violations total classes clocks
  if {$count == 0} {
    fail "$side: no timed endpoint"
    return $classes
  }
  figure ${side}_endpoints $count
  figure ${side}_worst_slack [ps $worst]
  figure ${side}_total_negative [ps $total]
  figure ${side}_violations $violations
  out [format "%-10s %10s %10s %12s" clock endpoints violations "worst (ps)"]
  dict for {clock entry} $clocks {
    lassign $entry number failing slack
    out [format "%-10s %10d %10d %12.2f" $clock $number $failing $slack]
  }
  if {$worst < 0} {
    fail "$side: worst slack [ps $worst] ps, $violations endpoints fail"
  }
  return $classes
}

proc report_classes {side classes} {
  out [format "%-6s %-18s %10s %10s %12s  %s" check class endpoints violations "worst (ps)" "worst path"]
  dict for {class entry} $classes {
    lassign $entry number failing slack start end
    out [format "%-6s %-18s %10d %10d %12.2f  %s -> %s" $side $class $number $failing $slack $start $end]
    figure ${side}_class_[string map {> _to_ { } _} $class] [ps $slack]
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}

# Worst path of each class in full, clock paths expanded
proc report_class_paths {side classes} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  dict for {class entry} $classes {
    lassign $entry number failing slack start end
    out ""
    out "-- $side, $class"
    out [captured [list report_checks -path_delay $delay -from [pin_or_port $start] \
                     -to [pin_or_port $end] -format full_clock_expanded -digits 2]]
  }
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

proc timing_session {} {
  set scope [setting TIMING_SCOPE flat]
  set corner [setting TIMING_CORNER SS]
  set parasitics [setting TIMING_PARASITICS flow]
  set mode [setting SIGNOFF_MODE ""]
  set ::env(SIGNOFF_MODE) $mode
  set flat_dir [setting FLAT_DIR build/flat]
  set work_dir [file join $flat_dir timing $parasitics $scope ${mode}_$corner]
  file mkdir $work_dir
  report_open [setting TIMING_REPORT [file join $work_dir timing.rpt]]
  set started [clock milliseconds]

  if {[catch {
    set inputs [timing_inputs $scope $corner $parasitics]
    read_design $scope $inputs $corner [file join $flat_dir liberty]
    read_constraints $scope $inputs $work_dir
    check_clocks
    set setup [report_slack setup $scope]
    set hold [report_slack hold $scope]
    section classes
    report_classes setup $setup
    report_classes hold $hold
    section paths
    report_class_paths setup $setup
    report_class_paths hold $hold
  } message]} {
    fail "session stopped: $message"
  }
  figure session_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  return [report_close]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# Gathers every session's figures beside sign-off's hierarchical figures
# (report.json of each level) and fails on a missing or failed session.

proc report_figures {path sections} {
  if {![file exists $path]} {
    if {[file exists $path.failed]} {
      return [list failed "session failed, see $path.failed"]
    }
    return [list missing "no report at $path"]
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  foreach name [concat $sections end] {
    if {[string first "\n== $name\n" $text] < 0} {
      return [list incomplete "no section '$name' in $path"]
    }
  }
  set figures [dict create]
  foreach {match name value} [regexp -all -inline -line {^figure (\S+) (\S+)$} $text] {
    dict set figures $name $value
  }
  if {[dict get $figures failures] != 0} {
    return [list failed "[dict get $figures failures] failures in $path"]
  }
  return [list ok $figures]
}

# A sign-off report older than the netlist beside it belongs to an earlier
# layout, so it is refused.
proc signoff_figures {level} {
  package require json
  set folder [file join [setting SIGNOFF_DIR build/signoff] $level]
  set path [file join $folder report.json]
  set netlist [file join $folder layout final.v]
  if {![file exists $path] || ![file exists $netlist]} {
    error "no sign-off report and netlist in $folder"
  }
  if {[file mtime $path] < [file mtime $netlist]} {
    error "$path is older than $netlist"
  }
  set handle [open $path r]
  set data [json::json2dict [read $handle]]
  close $handle
  return [dict get $data figures]
}

proc summary {} {
  set flat_dir [setting FLAT_DIR build/flat]
  set modes [setting FLAT_MODES {func shift}]
  set corners [setting FLAT_CORNERS {SS FF}]
  set sets [setting FLAT_PARASITICS {flow signoff}]
  set scopes {flat sdm_top sdm_tile}
  set problems {}
  set signoff [dict create sdm_top [signoff_figures sdm_top] sdm_tile [signoff_figures sdm_tile]]

  set output [open [file join $flat_dir flat_timing.rpt] w]
  set lines {}
  lappend lines "Worst slack in ps; sign-off's from each level's report.json, the rest from this script's sessions."
  lappend lines [format "%-5s %-6s %-6s %9s %9s %9s | %-9s %9s %9s %9s" \
    mode corner check "s/o tile" "s/o top" "s/o min" parasit. tile top flat]
  foreach mode $modes {
    foreach corner $corners {
      foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        set tile_so [expr {1000 * [dict get $signoff sdm_tile $key]}]
        set top_so [expr {1000 * [dict get $signoff sdm_top $key]}]
        foreach parasitics $sets {
          set row {}
          foreach scope {sdm_tile sdm_top flat} {
            set path [file join $flat_dir timing $parasitics $scope ${mode}_$corner timing.rpt]
            lassign [report_figures $path $::flat_sections] state figures
            if {$state ne "ok"} {
              lappend problems $figures
              lappend row n/a
              continue
            }
            set slack [dict get $figures ${check}_worst_slack]
            lappend row $slack
            if {$scope eq "flat" && $slack < 0} {
              lappend problems "flat $parasitics $mode $corner: $check slack $slack ps"
            }
          }
          lappend lines [format "%-5s %-6s %-6s %9.2f %9.2f %9.2f | %-9s %9s %9s %9s" \
            $mode $corner $check $tile_so $top_so [expr {min($tile_so, $top_so)}] $parasitics {*}$row]
        }
      }
    }
  }
  foreach line $lines {
    puts $output $line
    puts $line
  }
  set problems [lsort -unique $problems]
  foreach problem $problems {
    puts $output "FAIL $problem"
    puts "FAIL $problem"
  }
  set verdict [expr {[llength $problems] ? "FAIL flat timing: [llength $problems] problem(s)" : "PASS flat timing"}]
  puts $output $verdict
  puts $verdict
  close $output
  return [expr {[llength $problems] == 0}]
}

# -----------------------------------------------------------------------------
# Entry
# -----------------------------------------------------------------------------
# Another script may source this file for its procedures alone.

if {![info exists ::timing_procs_only]} {
  if {[setting FLAT_STEP session] eq "summary"} {
    set ok [summary]
  } else {
    set ok [timing_session]
  }
  exit [expr {$ok ? 0 : 1}]
}
