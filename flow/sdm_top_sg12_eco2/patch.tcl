# -----------------------------------------------------------------------------
# patch.tcl : ECO 2 patch file, its checks, its edit and the held nets
# -----------------------------------------------------------------------------
# Procedures shared by the plan, the ECO stage and the finish stage of
# sdm_top_sg12_eco2. The patch file (settings: patch_file) lists spare
# gates with the nets of their pins, and pins that move from one net to
# another. Nothing is placed, sized, added or removed: the edit is
# connectivity alone, so that only wires and vias change.

# -----------------------------------------------------------------------------
# Patch file
# -----------------------------------------------------------------------------
# Returns a list of statements: {spare GROUP INSTANCE MASTER PINS} with PINS
# a list of pin and net pairs, or {move INSTANCE PIN FROM TO}. Any other
# line stops the stage, so that a typing slip cannot drop an edit.
proc read_patch {path} {
  set statements {}
  set handle [open $path r]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      spare {
        if {[llength $fields] < 6} {
          error "patch: line $number: a spare needs a group, an instance, a master and pins"
        }
        set pins {}
        foreach field [lrange $fields 4 end] {
          if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $field -> pin net]} {
            error "patch: line $number: '$field' is no PIN=NET"
          }
          lappend pins $pin $net
        }
        lappend statements [list spare [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] $pins]
      }
      move {
        if {[llength $fields] != 5} {
          error "patch: line $number: a move needs an instance, a pin and two nets"
        }
        lappend statements [lrange $fields 0 4]
      }
      default {
        error "patch: line $number: unread line '$line'"
      }
    }
  }
  close $handle
  if {[llength $statements] == 0} {
    error "patch: $path holds no edit"
  }
  return $statements
}

# New nets carry the eco2_ prefix; any other name must exist in the start.
proc patch_net_is_new {name} {
  return [string match eco2_* $name]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc iterm_named {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# -----------------------------------------------------------------------------
# Checks of the start
# -----------------------------------------------------------------------------
# Each spare must be a free gate of its group: its name, master and group
# agree, every input lies on one of the group's tie nets and its output is
# open. Each existing net must exist, each new net must not, and each moved
# pin must lie on its FROM net. Returns the number of faults, each printed.
proc check_patch_start {statements} {
  set block [ord::get_db_block]
  set faults 0
  foreach statement $statements {
    if {[lindex $statement 0] eq "spare"} {
      lassign $statement kind group name master pins
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "patch: FAIL $name is not in the start"
        incr faults
        continue
      }
      if {![string match spare_${group}_* $name] || [string match *_tie* $name]} {
        puts "patch: FAIL $name is no gate of group $group"
        incr faults
      }
      if {[[$inst getMaster] getName] ne $master} {
        puts "patch: FAIL $name is [[$inst getMaster] getName], not $master"
        incr faults
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_${group}_tie*_net [net_of $iterm]]} {
          puts "patch: FAIL $name/[[$iterm getMTerm] getName] is on '[net_of $iterm]', not its group's tie"
          incr faults
        }
        if {[$iterm isOutputSignal] && [net_of $iterm] ne ""} {
          puts "patch: FAIL $name/[[$iterm getMTerm] getName] is already on [net_of $iterm]"
          incr faults
        }
      }
      foreach {pin net} $pins {
        if {[$inst findITerm $pin] eq "NULL"} {
          puts "patch: FAIL $name has no pin $pin"
          incr faults
        }
        incr faults [check_patch_net $net]
      }
    } else {
      lassign $statement kind name pin from to
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        puts "patch: FAIL no pin $name/$pin in the start"
        incr faults
        continue
      }
      if {[net_of [$inst findITerm $pin]] ne $from} {
        puts "patch: FAIL $name/$pin is on '[net_of [$inst findITerm $pin]]', not $from"
        incr faults
      }
      incr faults [check_patch_net $from]
      incr faults [check_patch_net $to]
    }
  }
  return $faults
}

proc check_patch_net {name} {
  set exists [expr {[[ord::get_db_block] findNet $name] ne "NULL"}]
  if {[patch_net_is_new $name] && $exists} {
    puts "patch: FAIL new net $name exists in the start"
    return 1
  }
  if {![patch_net_is_new $name] && !$exists} {
    puts "patch: FAIL net $name is not in the start"
    return 1
  }
  return 0
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# Pin sets of nets by name, to tell afterwards which nets the edit touched
proc net_pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Applies the patch and returns the touched nets as a dict, name to kind:
# new (made by the patch), joined (pins added only) or cut (a pin left it).
# Spare gates keep their dont_touch; a used spare's inputs leave the tie.
proc apply_patch {statements} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pin_set $net]
  }
  # Spares and their tie nets are dont_touch in the database, so that no
  # repair sizes or removes them; the mark is lifted for the edit alone
  # and set again on every object that had it.
  set marked {}
  foreach statement $statements {
    if {[lindex $statement 0] eq "spare"} {
      set inst [inst_named [lindex $statement 2]]
      set objects [list $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend objects [$iterm getNet]
        }
      }
      foreach object $objects {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend marked $object
        }
      }
    }
  }
  foreach statement $statements {
    if {[lindex $statement 0] eq "spare"} {
      lassign $statement kind group name master pins
      set inst [inst_named $name]
      foreach {pin net_name} $pins {
        set iterm [iterm_named $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [patch_net $net_name]
      }
    } else {
      lassign $statement kind name pin from to
      set iterm [iterm_named [inst_named $name] $pin]
      $iterm disconnect
      $iterm connect [patch_net $to]
    }
  }
  foreach object [lsort -unique $marked] {
    $object setDoNotTouch 1
  }
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pin_set $net]
    if {![dict exists $before $name]} {
      dict set touched $name new
      continue
    }
    set old [dict get $before $name]
    if {$pins eq $old} {
      continue
    }
    set lost 0
    foreach pin $old {
      if {[lsearch -exact -sorted $pins $pin] < 0} {
        set lost 1
      }
    }
    dict set touched $name [expr {$lost ? "cut" : "joined"}]
  }
  return $touched
}

# -----------------------------------------------------------------------------
# Held nets (DR-11)
# -----------------------------------------------------------------------------
# The router moves neighbours and clock trunks of the nets it routes, and
# FIXED wires or dont_touch do not stop it. Every net that the ECO does
# not touch becomes special, with each of its shapes as a special box, so
# that the router sees it as fixed metal and routes only the ECO's nets.
# Returns the held nets and the number of shapes copied.
proc hold_other_nets {eco_nets} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        copy_shape_to_swire $swire $shape
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
  }
  return [list $held $shapes]
}

# One wire shape as a special box: a rectangle on its layer, or a via at
# its origin (the shape's box less the via's own box offset).
proc copy_shape_to_swire {swire shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    set x [expr {[$shape xMin] - [$box xMin]}]
    set y [expr {[$shape yMin] - [$box yMin]}]
    odb::dbSBox_create $swire $via $x $y NONE
  } else {
    odb::dbSBox_create $swire [$shape getTechLayer] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
  }
}

# Layers that a net's wire uses, as a sorted list of names
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [$via getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Half perimeter of a net's pins in um, from the pins' boxes' centres
proc net_hpwl_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {(([lindex $xs end] - [lindex $xs 0]) + ([lindex $ys end] - [lindex $ys 0])) / double($dbu)}]
}

# Routed length of a net in um, from its wire's paths
proc net_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$wire getLength] / double($dbu)}]
}

# Driver master of a net, or "" for none
proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Wires from a DEF
# -----------------------------------------------------------------------------
# The scratch session's router writes each ECO net in DEF's regular wiring:
# paths of points on a layer, '*' for a repeated coordinate, vias by name
# at the last point and RECT patches relative to it. The stage reads the
# released database, not its DEF, so that its abstract keeps release 1.2's
# object order; the ECO's wires come back into it through this encoder.
# Any other wiring word stops the stage.

# NETS entries of the named nets from a DEF: dict name to entry text
proc def_net_entries {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set entries [dict create]
  set handle [open $path r]
  set in_nets 0
  set current ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS \d+ ;} $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[regexp {^    - (\S+)} $line -> name]} {
      set name [string map {\\ ""} $name]
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
    }
    if {$current ne ""} {
      dict append entries $current "$line\n"
    }
  }
  close $handle
  foreach name $names {
    if {![dict exists $entries $name]} {
      error "patch: no NETS entry of $name in $path"
    }
  }
  return $entries
}

# Encodes one entry's routing as the net's wire
proc encode_def_wire {net entry} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    return 0
  }
  set text [string range $entry [expr {$at + 8}] end]
  set text [string trimright [string trim $text] ";"]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set index 0
  set count [llength $tokens]
  set first 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW" || $first} {
      if {$token eq "NEW"} {
        incr index
      }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} {
        error "patch: [$net getName]: no layer [lindex $tokens $index]"
      }
      $encoder newPath $layer ROUTED
      set first 0
      incr index
      continue
    }
    if {$token eq "("} {
      set px [lindex $tokens [expr {$index + 1}]]
      set py [lindex $tokens [expr {$index + 2}]]
      if {[lindex $tokens [expr {$index + 3}]] ne ")"} {
        error "patch: [$net getName]: unread point at word $index"
      }
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      $encoder addPoint $x $y
      incr index 4
      continue
    }
    if {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
        error "patch: [$net getName]: unread RECT at word $index"
      }
      $encoder addRect {*}$values
      incr index 7
      continue
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
      incr index
      continue
    }
    set via [$block findVia $token]
    if {$via ne "NULL"} {
      $encoder addVia $via
      incr index
      continue
    }
    error "patch: [$net getName]: unread wiring word '$token'"
  }
  $encoder end
  return 1
}

# Every named net takes its wire from the DEF; returns the count encoded
proc load_def_wires {path names} {
  set block [ord::get_db_block]
  set entries [def_net_entries $path $names]
  set encoded 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "patch: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr encoded [encode_def_wire $net [dict get $entries $name]]
  }
  return $encoded
}
