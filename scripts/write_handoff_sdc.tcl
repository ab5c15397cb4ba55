# -----------------------------------------------------------------------------
# write_handoff_sdc.tcl : plain hand-off SDC of one level, mode and corner
# -----------------------------------------------------------------------------
# Usage, one session for each level, mode and corner:
#   HANDOFF_LEVEL=sdm_tile SIGNOFF_MODE=func TIMING_CORNER=SS \
#     HANDOFF_SDC=build/handoff/sdm_tile_func_ss.sdc \
#     sta -no_init -no_splash -threads 4 -exit scripts/write_handoff_sdc.tcl
# The session reads the level's routed netlist and SPEF (and, for sdm_top,
# the tile's timing view of the corner) as flat_timing.tcl does, then the
# level's SDC as the flow reads it. It writes the constraints as the timer
# holds them, with every port budget's reference pin replaced by numbers.
# The session exits 1 when an input is missing, a constraint line is not
# understood, or the written file would still need the sign-off install.
#
# One file per corner
# The source SDC counts each port budget from a register clock pin near the
# mean clock arrival. That arrival moves with the corner (about 330 ps at
# SS and 206 ps at FF for clk_core at the top), so a budget written as one
# number cannot be exact at both. Each mode therefore gets one file per
# corner (SS, TT and FF), which is how multi-corner scenarios are handed
# over: each scenario of the chip's timing reads the file of its corner.
#
# How the timer applies the reference pin
# Seen in OpenSTA 3.1 on the tile's routed layout (func, SS): a -max delay
# starts from the late arrival of the reference pin's rising clock edge, a
# -min delay from its early arrival, for input and output delays and for
# rising and falling data alike; no clock reconvergence credit is taken
# between the reference pin's clock path and the register's. An input
# delay is written as the budget plus that arrival, an output delay as the
# budget less it, since the timer adds an input delay to the launch edge
# and takes an output delay from the capture edge. The arrival holds the
# derates and the propagated tree of the session.

set ::timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# -----------------------------------------------------------------------------
# Reference pins
# -----------------------------------------------------------------------------

# Arrival of the reference pin's rising clock edge for one side
# The pin must carry the line's clock alone, or the arrival could be
# another clock's.
proc reference_arrival {pin_name clock_name side} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "reference pin $pin_name not found"
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clocks ne [list $clock_name]} {
    error "reference pin $pin_name carries clocks '$clocks', not $clock_name alone"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no $side arrival at reference pin $pin_name"
  }
  return $arrival
}

# One delay line with a reference pin, as one or two lines with numbers
# A line with neither -min nor -max holds both sides; the early and the
# late arrival differ, so it becomes one line for each side.
proc numeric_delay {line} {
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  if {![regexp $pattern $line -> command value options pin ports]} {
    error "delay line not understood: $line"
  }
  if {![string is double -strict $value]} {
    error "delay value not understood: $line"
  }
  if {![regexp {^-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "delay line without one clock: $line"
  }
  # The reference pin was seen on rising clock edges only
  if {[regexp -- {-clock_fall\M} $options]} {
    error "delay line on the falling clock edge: $line"
  }

  set sides {}
  if {[regexp -- {-max\M} $options]} {
    lappend sides max
  }
  if {[regexp -- {-min\M} $options]} {
    lappend sides min
  }
  set both [expr {[llength $sides] == 0}]
  if {$both} {
    set sides {max min}
  }

  # An input delay adds to the launch edge and an output delay is taken
  # from the capture edge, so the arrival adds to one and not the other.
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]

  set written {}
  foreach side $sides {
    set arrival [reference_arrival $pin $clock $side]
    set number [format %.4f [expr {$value + $sign * $arrival}]]
    set flags [expr {$both ? "$options -$side" : $options}]
    lappend written "$command $number $flags $ports"
    dict set ::reference_pins $pin $side $arrival
  }
  return $written
}

# -----------------------------------------------------------------------------
# Written file
# -----------------------------------------------------------------------------

# Lines of one port each that may join others of the same form
# Delay lines with -add_delay, loads and drivers do not depend on their
# order, so ports with equal settings share one line.
proc joinable {line} {
  if {![regexp {^(.*) \[get_ports \{([^\} ]+)\}\]$} $line -> head port]} {
    return {}
  }
  set command [lindex [split $head] 0]
  if {$command in {set_load set_driving_cell}} {
    return [list $head $port]
  }
  if {$command in {set_input_delay set_output_delay} && [string match "* -add_delay*" $head]} {
    return [list $head $port]
  }
  return {}
}

# Ports of a joined line, a few to a line with continuations
proc port_list {ports} {
  set rows {}
  for {set index 0} {$index < [llength $ports]} {incr index 6} {
    lappend rows [join [lrange $ports $index [expr {$index + 5}]] " "]
  }
  return [join $rows " \\\n    "]
}

# The timer's own listing, with write_sdc's banners turned into ruled titles
# and the reference pins replaced
proc handoff_lines {held_path} {
  set handle [open $held_path r]
  set held [split [read $handle] \n]
  close $handle

  set order {}
  set groups [dict create]
  set rewritten 0
  foreach line $held {
    if {[string match "###*" $line] || [string match "# Created by*" $line]} {
      continue
    }
    if {[regexp {^# (\S.*)$} $line -> title]} {
      lappend order [list title $title]
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    set lines [list $line]
    if {[string first "-reference_pin" $line] >= 0} {
      set lines [numeric_delay $line]
      incr rewritten
    }
    foreach entry $lines {
      set parts [joinable $entry]
      if {[llength $parts] == 0} {
        lappend order [list line $entry]
        continue
      }
      lassign $parts head port
      if {![dict exists $groups $head]} {
        lappend order [list group $head]
      }
      dict lappend groups $head $port
    }
  }

  # A title with nothing under it is left out
  set text {}
  set rule "# [string repeat - 77]"
  foreach entry $order next [lrange $order 1 end] {
    lassign $entry kind body
    switch -- $kind {
      title {
        if {$next ne "" && [lindex $next 0] ne "title"} {
          lappend text "" $rule "# $body" $rule
        }
      }
      line {
        lappend text $body
      }
      group {
        lappend text "$body \[get_ports {[port_list [dict get $groups $body]]}\]"
      }
    }
  }
  return [list $text $rewritten]
}

# Plain SDC only: no sourced file, procedure, variable or reference pin
proc check_plain {lines} {
  set barred {^(source|proc|set|if|foreach|for|while|expr|namespace|package)\M}
  foreach line $lines {
    if {[regexp $barred [string trimleft $line]]} {
      error "written line is not plain SDC: $line"
    }
    if {[string first "-reference_pin" $line] >= 0} {
      error "written line keeps a reference pin: $line"
    }
  }
}

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Header: what the file was written from, and how its budgets were fixed
proc header_lines {level mode corner inputs source_sdc sdc_path} {
  set name [file tail $sdc_path]
  set rule [string repeat - 77]
  set lines [list "# $rule" "# $name : $level hand-off constraints, $mode mode, $corner" "# $rule"]
  lappend lines "# Written by scripts/write_handoff_sdc.tcl from the routed layout; a new"
  lappend lines "# layout needs a new file. Times in ps, capacitance in fF."
  lappend lines "# Read with the netlist and SPEF below and the $corner Liberty views."
  if {$level eq "sdm_top"} {
    lappend lines "# The SRAM fakeregfile_128x64 has a typical view only; every corner reads"
    lappend lines "# it, derated by 10% below, so its paths are estimates."
  }
  dict for {key path} $inputs {
    lappend lines [format "#   %-12s %s" $key [file tail $path]]
    lappend lines [format "#   %-12s sha256 %s" "" [digest $path]]
  }
  lappend lines "# Source constraints $source_sdc in mode $mode,"
  lappend lines "#                sha256 [digest $source_sdc]"
  lappend lines "# Port budgets count from a register clock pin near the mean clock"
  lappend lines "# arrival. Each input delay below is the budget plus that pin's arrival"
  lappend lines "# at this corner, each output delay the budget less it: the late arrival"
  lappend lines "# for -max, the early one for -min (rising clock edge, derated,"
  lappend lines "# propagated tree). The arrival moves with the corner, so every corner"
  lappend lines "# has its own file."
  dict for {pin sides} $::reference_pins {
    lappend lines "#   $pin"
    lappend lines [format "#     early %.4f ps, late %.4f ps" [dict get $sides min] [dict get $sides max]]
  }
  return $lines
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

proc write_session {} {
  set level [setting HANDOFF_LEVEL ""]
  set mode [setting SIGNOFF_MODE ""]
  set corner [setting TIMING_CORNER ""]
  set sdc_path [setting HANDOFF_SDC ""]
  set work_root [setting HANDOFF_WORK build/handoff_work]
  set work_dir [file join $work_root write $level ${mode}_$corner]
  set ::env(SIGNOFF_MODE) $mode
  set ::reference_pins [dict create]
  file mkdir $work_dir
  report_open [file join $work_dir write.rpt]

  # A file of an earlier layout must not outlive a failed session
  if {$sdc_path ne ""} {
    file delete -force $sdc_path
  }

  if {[catch {
    if {$level ni {sdm_tile sdm_top} || $mode ni {func shift}
        || $corner ni {SS TT FF} || $sdc_path eq ""} {
      error "set HANDOFF_LEVEL, SIGNOFF_MODE, TIMING_CORNER (SS, TT or FF) and HANDOFF_SDC"
    }
    set inputs [timing_inputs $level $corner flow]
    read_design $level $inputs $corner [file join $work_root liberty]
    read_constraints $level $inputs $work_dir

    # The constraints as held, to 0.0001 ps as the source gives them
    section reference
    set held [file join $work_dir held.sdc]
    write_sdc -no_timestamp -digits 4 $held
    lassign [handoff_lines $held] body rewritten
    figure rewritten_delay_lines $rewritten
    figure reference_pins [dict size $::reference_pins]
    dict for {pin sides} $::reference_pins {
      out [format "  %s early %.4f late %.4f" $pin [dict get $sides min] [dict get $sides max]]
    }
    if {$rewritten == 0} {
      fail "no delay line had a reference pin; the tree was not measured"
    }

    # Units stated for readers without the session's libraries; OpenSTA
    # only compares them with the libraries' and warns on a mismatch.
    set design_line [lsearch -glob $body "current_design *"]
    if {$design_line < 0} {
      error "no current_design line in $held"
    }
    set body [linsert $body [expr {$design_line + 1}] "set_units -time ps -capacitance fF"]

    # File, written whole or not at all
    section written
    check_plain $body
    set used [dict remove $inputs top_sdc tile_sdc]
    set source_sdc [dict get $inputs [expr {$level eq "sdm_tile" ? "tile_sdc" : "top_sdc"}]]
    set header [header_lines $level $mode $corner $used $source_sdc $sdc_path]
    set text [concat $header [list ""] $body]
    file mkdir [file dirname $sdc_path]
    set handle [open $sdc_path.part w]
    puts $handle [join $text \n]
    close $handle
    file rename -force $sdc_path.part $sdc_path
    figure written_lines [llength $text]
    out "wrote $sdc_path"
  } message]} {
    fail "session stopped: $message"
  }

  # A file from a session that failed is not left for make to take
  set ok [report_close]
  if {!$ok && $sdc_path ne ""} {
    file delete -force $sdc_path $sdc_path.part
  }
  return $ok
}

exit [expr {[write_session] ? 0 : 1}]
