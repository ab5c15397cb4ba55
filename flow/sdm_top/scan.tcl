# -----------------------------------------------------------------------------
# scan.tcl : sdm_top chains by clock domain, on the shared scan parts
# -----------------------------------------------------------------------------
# Sourced after flow/common/scan.tcl. The top's chains take scan_in and
# scan_out 32 to 39; 0 to 31 belong to the tiles and go straight to their
# pins.

# Port behind a net
# The net is followed back through buffers, inverters and clock gates
# (their clock input) to the port that drives it.
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc register_clock_port {inst} {
  return [source_port [[$inst findITerm CLK] getNet]]
}

# Every chain of the top
# Scan flops are split by the clock port that reaches them, and each
# domain is stitched on its own scan bits; a flop reached by neither
# clock stops the flow. Returns {port lengths} pairs.
proc stitch_top_chains {plan chain_limit band_height exclude no_last} {
  set domains [dict create]
  foreach entry [scan_flops $exclude] {
    set inst [lindex $entry 0]
    set port [register_clock_port $inst]
    if {![dict exists $plan $port]} {
      error "scan: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend domains $port $inst
  }
  set report {}
  dict for {port spec} $plan {
    lassign $spec first_bit chain_count
    if {![dict exists $domains $port]} {
      error "scan: no flops on $port"
    }
    set lengths [stitch_scan_chains -first_bit $first_bit -chains $chain_count \
      -limit $chain_limit -band $band_height -flops [dict get $domains $port] \
      -exclude $exclude -no_last $no_last]
    lappend report $port $lengths
  }
  return $report
}

# Scan bits of the top's chains
proc top_chain_bits {plan} {
  set bits {}
  dict for {port spec} $plan {
    lassign $spec first_bit chain_count
    for {set index 0} {$index < $chain_count} {incr index} {
      lappend bits [expr {$first_bit + $index}]
    }
  }
  return $bits
}

# Chain file from the chains as they stand in the database
proc write_top_chain_file {plan chain_limit path} {
  write_chain_file [trace_scan_chains [top_chain_bits $plan] $chain_limit] $path
}
