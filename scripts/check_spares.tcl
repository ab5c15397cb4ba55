# -----------------------------------------------------------------------------
# check_spares.tcl : spare gates of a top DEF against their plan
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with
# CHECK_LEVEL (the top's flow folder), CHECK_DEF (a final DEF) and
# CHECK_PLAN (the plan that the place stage wrote) in the environment.
# The gates must number 0.8% to 1.5% of the top's cells, and each planned
# gate and tie must be in the DEF with its master, every gate input on
# its group's tie, every gate output open, and every cell inside its
# group's box, which lies in its home band or channel. Exits with an
# error if any item fails or cannot be judged.
#
# After a metal-only ECO, CHECK_USED names the list of the gates it wired
# in, lines "used INSTANCE MASTER GROUP". A listed gate must be a planned
# gate of that master and group, with every input on a driven net that no
# tie cell drives and its output on a net with one driver and at least one
# load. Every other gate is judged as above. Without CHECK_USED the check
# is the release's.

set level $::env(CHECK_LEVEL)
set stage check_spares
set kit_corners {ss}
source flow/common/stage.tcl
source flow/$level/macros.tcl
source flow/$level/geometry.tcl
source flow/$level/spares.tcl

set share_least 0.008
set share_most  0.015

set failures 0
proc judge {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-26s %s" $item $detail]
  } else {
    puts [format "FAIL %-26s %s" $item $detail]
    incr failures
  }
}

# Layout
foreach name {CHECK_DEF CHECK_PLAN} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_spares: $name names no file"
  }
}
read_kit
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Plan
# Every line is a group, a gate, a tie or a flop; any other line stops
# the check. Plans before release 1.4 hold no flop.
set groups [dict create]
set planned {}
set handle [open $::env(CHECK_PLAN)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    group {
      if {[llength $fields] != 8} {
        error "check_spares: unread plan line '$line'"
      }
      lassign $fields kind name unit home x0 y0 x1 y1
      dict set groups $name [list $unit $home [list $x0 $y0 $x1 $y1]]
    }
    gate - tie - flop {
      if {[llength $fields] != 4} {
        error "check_spares: unread plan line '$line'"
      }
      lappend planned $fields
    }
    default {
      error "check_spares: unread plan line '$line'"
    }
  }
}
close $handle

# Used gates
# Any line but a comment or "used INSTANCE MASTER GROUP" stops the check.
set used_given [expr {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""}]
set used [dict create]
set used_faults {}
if {$used_given} {
  if {![file exists $::env(CHECK_USED)]} {
    error "check_spares: CHECK_USED names no file"
  }
  set handle [open $::env(CHECK_USED)]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "used" || [llength $fields] != 4} {
      error "check_spares: unread used line '$line'"
    }
    lassign $fields kind name master group
    if {[dict exists $used $name]} {
      lappend used_faults "$name listed twice"
    }
    dict set used $name [list $master $group]
  }
  close $handle
}

set gates [llength [lsearch -all -index 0 $planned gate]]
set ties [llength [lsearch -all -index 0 $planned tie]]
judge [expr {[dict size $groups] > 0 && $gates > 0 && $ties > 0}] plan \
  "[dict size $groups] groups, $gates gates, $ties ties"

# Count against the top's cells
# Cells as the stage reports count them: no tiles, SRAMs, fill or taps.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
}
set share [expr {$cells > 0 ? double($gates) / $cells : 0.0}]
judge [expr {$share >= $share_least && $share <= $share_most}] count \
  [format "%d gates of %d cells, %.2f%% (%.1f%% to %.1f%%)" $gates $cells \
    [expr {100.0 * $share}] [expr {100.0 * $share_least}] [expr {100.0 * $share_most}]]

# Presence and masters
set missing {}
set wrong_master {}
foreach entry $planned {
  lassign $entry kind name master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend wrong_master "$name [[$inst getMaster] getName]"
  }
}
judge [expr {[llength $missing] == 0}] present \
  "[expr {[llength $planned] - [llength $missing]}] of [llength $planned] planned cells [lrange $missing 0 4]"
judge [expr {[llength $wrong_master] == 0}] masters "[llength $wrong_master] other masters [lrange $wrong_master 0 4]"

# Each listed gate is a planned gate with the plan's master and group
if {$used_given} {
  dict for {name listed} $used {
    lassign $listed master group
    set entry [lsearch -inline -exact -index 1 $planned $name]
    if {$entry eq "" || [lindex $entry 0] ne "gate"} {
      lappend used_faults "$name not a planned gate"
    } elseif {[lindex $entry 2] ne $master || [lindex $entry 3] ne $group} {
      lappend used_faults "$name listed as $master $group, planned as [lindex $entry 2] [lindex $entry 3]"
    }
  }
  judge [expr {[dict size $used] > 0 && [llength $used_faults] == 0}] used_list \
    "[dict size $used] used gates listed, [llength $used_faults] faults [lrange $used_faults 0 4]"
}

# Inputs tied, outputs open
# An input passes where its net's only driver is a tie of the same group;
# an output passes where it has no net or a net with no other pin.
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

set untied {}
set loaded {}
set inputs 0
set outputs 0
foreach entry $planned {
  lassign $entry kind name master group
  set inst [$block findInst $name]
  if {$kind ne "gate" || $inst eq "NULL" || [dict exists $used $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      set drivers [expr {$net eq "NULL" ? {} : [net_drivers $net]}]
      set tie [lindex $drivers 0]
      if {[llength $drivers] != 1 || [catch {$tie getMaster}] ||
          ![string match TIE* [[$tie getMaster] getName]] ||
          ![string match "spare_${group}_tie*" [$tie getName]]} {
        lappend untied "$name/[[$iterm getMTerm] getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
judge [expr {$inputs > 0 && [llength $untied] == 0}] inputs_tied \
  "[llength $untied] of $inputs inputs not on their group's tie [lrange $untied 0 4]"
judge [expr {$outputs > 0 && [llength $loaded] == 0}] outputs_open \
  "[llength $loaded] of $outputs outputs loaded [lrange $loaded 0 4]"

# Listed gates wired in
# An input passes where its net has a driver and no tie cell among its
# drivers; an output passes where its net has no other driver and at least
# one load, a cell input or an output port.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

if {$used_given} {
  set tied {}
  set unloaded {}
  set used_inputs 0
  set used_outputs 0
  dict for {name listed} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        incr used_inputs
        set drivers [expr {$net eq "NULL" ? {} : [net_drivers $net]}]
        set on_tie 0
        foreach driver $drivers {
          if {![catch {$driver getMaster}] && [string match TIE* [[$driver getMaster] getName]]} {
            set on_tie 1
          }
        }
        if {[llength $drivers] == 0 || $on_tie} {
          lappend tied $pin
        }
      } elseif {[$iterm isOutputSignal]} {
        incr used_outputs
        if {$net eq "NULL" || [llength [net_drivers $net]] != 1 || [net_loads $net] == 0} {
          lappend unloaded $pin
        }
      }
    }
  }
  judge [expr {$used_inputs > 0 && [llength $tied] == 0}] used_inputs \
    "[llength $tied] of $used_inputs inputs of used gates on a tie or undriven [lrange $tied 0 4]"
  judge [expr {$used_outputs > 0 && [llength $unloaded] == 0}] used_outputs \
    "[llength $unloaded] of $used_outputs outputs of used gates without a load or with another driver [lrange $unloaded 0 4]"
}

# Spare flops (release 1.4 on)
# Each planned flop has D on its group's tie, its clock pin on a net that
# a clock buffer drives (a leaf joined after the tree), SE and SI on
# driven nets and QN loaded by the chain.
set flops [lsearch -all -inline -index 0 $planned flop]
if {[llength $flops] > 0} {
  set flop_faults {}
  foreach entry $flops {
    lassign $entry kind name master group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set d_net [[$inst findITerm D] getNet]
    set d_drivers [expr {$d_net eq "NULL" ? {} : [net_drivers $d_net]}]
    if {[llength $d_drivers] != 1 || [catch {[lindex $d_drivers 0] getName} tie_name] ||
        ![string match "spare_${group}_tie*" $tie_name]} {
      lappend flop_faults "$name/D not on its group's tie"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_drivers [expr {$clock_net eq "NULL" ? {} : [net_drivers $clock_net]}]
    if {[llength $clock_drivers] != 1 || [catch {[[lindex $clock_drivers 0] getMaster] getName} clock_master] ||
        ![string match BUF* $clock_master]} {
      lappend flop_faults "$name/CLK not on a clock buffer's leaf"
    }
    foreach pin {SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ([llength [net_drivers $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        lappend flop_faults "$name/$pin undriven"
      }
    }
    set q_net [[$inst findITerm QN] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getITerms]] + [llength [$q_net getBTerms]] < 2} {
      lappend flop_faults "$name/QN without a load"
    }
  }
  judge [expr {[llength $flop_faults] == 0}] flops \
    "[llength $flops] flops, [llength $flop_faults] faults [lrange $flop_faults 0 4]"
}

# Places
# Each cell within its group's box, and each box within its home, which
# is found afresh from the DEF's tiles and SRAMs.
set outside {}
foreach entry $planned {
  lassign $entry kind name master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {![dict exists $groups $group]} {
    lappend outside "$name (no group $group)"
    continue
  }
  if {![$inst isPlaced] || ![spare_in_box $inst [lindex [dict get $groups $group] 2]]} {
    lappend outside $name
  }
}
judge [expr {[llength $outside] == 0}] in_group_box \
  "[llength $outside] cells outside their group's box [lrange $outside 0 4]"

set strays {}
dict for {name group} $groups {
  lassign $group unit home box
  lassign $box x0 y0 x1 y1
  lassign [spare_home_box $home] hx0 hy0 hx1 hy1
  if {$x0 < $hx0 - 1e-6 || $y0 < $hy0 - 1e-6 || $x1 > $hx1 + 1e-6 || $y1 > $hy1 + 1e-6} {
    lappend strays "$name in $home"
  }
}
judge [expr {[llength $strays] == 0}] box_in_home \
  "[llength $strays] of [dict size $groups] group boxes outside their home [lrange $strays 0 4]"

puts "check_spares: $gates spare gates in [dict size $groups] groups, $failures items failed"
if {$failures > 0} {
  error "check_spares: $failures items failed"
}
