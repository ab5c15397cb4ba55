# -----------------------------------------------------------------------------
# spare_list.tcl : spare gates of a final DEF, used or free
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with
# SPARES_LEVEL (the top's flow folder), SPARES_DEF (a final DEF),
# SPARES_PLAN (the plan that the place stage wrote) and SPARES_LIST (the
# list to write) in the environment.
#
# A gate is used when its output drives a load, free when its inputs are
# all on its group's tie and its output is open as planned, and changed
# otherwise. The list judges nothing; scripts/check_spares.tcl does.

set level $::env(SPARES_LEVEL)
set stage spare_list
set kit_corners {ss}
source flow/common/stage.tcl
source flow/$level/macros.tcl
source flow/$level/geometry.tcl

foreach name {SPARES_DEF SPARES_PLAN} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "spare_list: $name names no file"
  }
}
if {![info exists ::env(SPARES_LIST)] || $::env(SPARES_LIST) eq ""} {
  error "spare_list: SPARES_LIST names no output"
}

# Layout
read_kit
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# Plan
# Gates in plan order, by group; any line but a group, gate or tie stops.
set group_order {}
set gates [dict create]
set handle [open $::env(SPARES_PLAN)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    group {
      lappend group_order [lindex $fields 1]
      dict set gates [lindex $fields 1] {}
    }
    gate {
      lassign $fields kind name master group
      dict lappend gates $group [list $name $master]
    }
    tie {}
    default {
      error "spare_list: unread plan line '$line'"
    }
  }
}
close $handle
if {[llength $group_order] == 0} {
  error "spare_list: no group in $::env(SPARES_PLAN)"
}

# State of one gate: used, free or changed
proc tied_to_group {net group} {
  if {$net eq "NULL"} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1} {
    return 0
  }
  set tie [lindex $drivers 0]
  return [expr {[string match TIE* [[$tie getMaster] getName]] &&
                [string match "spare_${group}_tie*" [$tie getName]]}]
}

proc gate_state {inst group} {
  set tied 1
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![tied_to_group $net $group]} {
        set tied 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr loads
        }
      }
    }
  }
  if {$loads > 0} {
    return used
  }
  return [expr {$tied ? "free" : "changed"}]
}

# Signal pins of a gate with their nets, "-" for an open pin
proc gate_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [join $pins " "]
}

# List
set out [open $::env(SPARES_LIST) w]
puts $out "# Spare gates of $::env(SPARES_DEF), written by scripts/spare_list.tcl"
puts $out "# plan $::env(SPARES_PLAN)"
puts $out [format "# %-12s %-24s %-22s %9s %9s %-7s %s" group instance master x_um y_um state pins]
set counts [dict create]
foreach group $group_order {
  dict set counts $group [dict create used 0 free 0 changed 0]
  foreach gate [dict get $gates $group] {
    lassign $gate name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      close $out
      error "spare_list: planned gate $name is not in the DEF"
    }
    lassign [inst_box_um $inst] x0 y0
    set state [gate_state $inst $group]
    dict with counts $group {
      incr $state
    }
    set pins [expr {$state eq "free" ? "" : [gate_pins $inst]}]
    puts $out [string trimright [format "gate %-12s %-24s %-22s %9.3f %9.3f %-7s %s" $group $name \
      [[$inst getMaster] getName] $x0 $y0 $state $pins]]
  }
}

# Counts per group and in all
puts $out [format "# %-12s %5s %5s %7s" group used free changed]
set total [dict create used 0 free 0 changed 0]
foreach group $group_order {
  set line [dict get $counts $group]
  puts $out [format "count %-12s %5d %5d %7d" $group \
    [dict get $line used] [dict get $line free] [dict get $line changed]]
  foreach state {used free changed} {
    dict incr total $state [dict get $line $state]
  }
}
puts $out [format "count %-12s %5d %5d %7d" all \
  [dict get $total used] [dict get $total free] [dict get $total changed]]
close $out
puts [format "spare_list: %d used, %d free, %d changed, in %s" \
  [dict get $total used] [dict get $total free] [dict get $total changed] $::env(SPARES_LIST)]
