# -----------------------------------------------------------------------------
# scan.tcl : sdm_top_sg12_r3 chains by clock domain, on the shared scan parts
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
    dict lappend domains $port $entry
  }
  set report {}
  dict for {port spec} $plan {
    lassign $spec first_bit chain_count
    if {![dict exists $domains $port]} {
      error "scan: no flops on $port"
    }
    set lengths [stitch_domain_chains $first_bit $chain_count $chain_limit \
      [to_dbu $band_height] [dict get $domains $port] $no_last]
    lappend report $port $lengths
  }
  return $report
}

# Chains of one clock domain
# The flops, given as {inst x y}, are split by x into strips of equal
# count, west to east, and chain k runs within strip k in the order of
# gate_snake_order, on scan_in and scan_out [first_bit + k].
proc stitch_domain_chains {first_bit chain_count chain_limit band flops no_last} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bit   [expr {$first_bit + $index}]
    set first [expr {$index * $total / $chain_count}]
    set last  [expr {($index + 1) * $total / $chain_count - 1}]
    set order [gate_snake_order [lrange $flops $first $last] $band]
    set order [keep_off_end $order $no_last]
    if {[llength $order] > $chain_limit} {
      error "scan: chain $bit has [llength $order] flops, over the limit of $chain_limit"
    }

    # Links
    set previous_net [port_net "scan_in\[$bit\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $previous_net
      if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
        error "scan: [$inst getName] has SE off scan_en"
      }
      set previous_net [pin_net $inst QN]
    }

    # Chain end
    set out_port "scan_out\[$bit\]"
    release_port $out_port
    [$block findBTerm $out_port] connect $previous_net
    lappend lengths [llength $order]
  }
  return $lengths
}

# Chain order inside one strip, by clock gate
# A link between flops behind different clock gates crosses branches of
# the tree, whose skew then needs hold cells; in run 014, 871 of the 885
# scan inputs with hold cells closed such links, and none closed a link
# within one leaf. So each gate's flops run together, in snake order, and
# the gates follow one another in the snake order of their middle flop.
# Before the tree a flop's clock net is its gate's output, or the clock
# port's net for a free register.
proc gate_snake_order {flops band} {
  set snake [snake_order $flops $band]
  set rank [dict create]
  set groups [dict create]
  set position 0
  foreach inst $snake {
    dict set rank [$inst getName] $position
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    incr position
  }
  set keyed {}
  dict for {clock_net members} $groups {
    set middle [lindex $members [expr {[llength $members] / 2}]]
    lappend keyed [list [dict get $rank [$middle getName]] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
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
