# -----------------------------------------------------------------------------
# hold_trim.tcl : sdm_top_sg12_r3 port hold cells traded back for setup
# -----------------------------------------------------------------------------
# Hold repair pads each input port register with whole delay cells, chosen
# on the tree stage's estimates. On extracted wires some ports end with
# a cell more than hold asks for, each HB cell costing 2.6 times at SS
# what it gives at FF. The first cell before such a register takes a
# smaller delay where setup is short and hold keeps its floor.

# Hold cells between an input port and a register's data pin, nearest
# the register first; empty unless the chain starts at a port and each
# cell drives the next alone, so that a trim changes one path only
proc port_hold_chain {register} {
  set chain {}
  set net [[$register findITerm D] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {![string match HB* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      return {}
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0 || [llength [$net getBTerms]] == 0} {
    return {}
  }
  return $chain
}

proc data_slacks {pin} {
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0] slack]
  return [list $setup $hold]
}

# Trim the ports under the setup limit
# Each candidate master is tried on the timer in place and the one with
# the most setup slack whose hold at FF stays at the floor is kept.
# Returns the count of cells changed; the caller routes them.
proc trim_port_hold_cells {candidates setup_limit hold_floor} {
  set trimmed 0
  foreach register [[ord::get_db_block] getInsts] {
    set master [$register getMaster]
    if {![$master isSequential] || [$register findITerm D] eq "NULL"} {
      continue
    }
    set chain [port_hold_chain $register]
    if {[llength $chain] == 0} {
      continue
    }
    set pin [get_pins "[$register getName]/D"]
    lassign [data_slacks $pin] setup hold
    if {$setup >= $setup_limit} {
      continue
    }
    set cell [lindex $chain 0]
    set old [$cell getMaster]
    set best ""
    set best_setup $setup
    foreach name $candidates {
      if {$name eq [$old getName]} {
        continue
      }
      $cell swapMaster [master_named $name]
      lassign [data_slacks $pin] new_setup new_hold
      if {$new_hold >= $hold_floor && $new_setup > $best_setup} {
        set best $name
        set best_setup $new_setup
        set best_hold $new_hold
      }
      $cell swapMaster $old
    }
    if {$best ne ""} {
      $cell swapMaster [master_named $best]
      puts [format "hold_trim: %s %s to %s, setup %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
        [$cell getName] [$old getName] $best $setup $best_setup $hold $best_hold]
      incr trimmed
    }
  }
  return $trimmed
}
