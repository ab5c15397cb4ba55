# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------
# The kit's scan flops (SDFH) have only QN, so a chain inverts once per flop.
# The plain flops of the netlist (DFFHQN) have the same QN polarity, so the
# swap keeps the function with SE low.

# Net of a port, made if the port has none
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Output net of a pin, made if the pin has none
proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set name "scan_[$inst getName]_$pin_name"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Master replacement
# dbInst swapMaster refuses masters with more pins, so the instance is made
# again under its own name and its nets are joined to the same pins.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$new_inst findITerm $pin] connect $net
  }
  return $new_inst
}

# Flop swap
# Every register must have a scan twin; a master without one stops the flow,
# unless the instance matches one of exclude_patterns (such as the flops of a
# reset synchroniser, which keep their asynchronous reset).
proc swap_scan_flops {scan_enable_port {exclude_patterns {}}} {
  set block      [ord::get_db_block]
  set enable_net [port_net $scan_enable_port]
  set swapped    0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name] || [regexp {^ICG} $master_name]} {
      continue
    }
    if {[name_matches [$inst getName] $exclude_patterns]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      if {[[$inst getMaster] isSequential]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set twin [master_named SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_inst [replace_master $inst $twin]
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# Name match against glob patterns, escapes ignored
proc name_matches {name patterns} {
  set plain [string map {\\ ""} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain] || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan flops with their centres
proc scan_flops {exclude_patterns} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {[name_matches [$inst getName] $exclude_patterns]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Chain order inside one strip
# Bands of band_height run north to south, and the order snakes east and west
# from band to band, so that each link is short.
proc snake_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {-int(floor($y / $band_height))}]
    set key  [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Port value through buffers and inverter pairs
# Timing-driven placement rebuffers the enable's tree with inverters.
proc driven_from_port {net port_name} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master_name]} {
      incr inversions
    } elseif {![regexp {^BUF} $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Free an output port from its driver net
# The RTL ties scan outputs low through buffers; the tie and buffers that
# then drive nothing are removed.
proc release_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net   [$bterm getNet]
  if {$net == "NULL"} {
    return
  }
  $bterm disconnect
  remove_dead_drivers $net
}

proc remove_dead_drivers {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    set input_term [$driver findITerm A]
    if {$input_term != "NULL"} {
      set input [$input_term getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitching
# Options: -first_bit and -chains name the ports scan_in and scan_out
# [first_bit .. first_bit+chains-1]; -flops gives the flops as instances
# (default: every scan flop but -exclude); -limit caps a chain; -band is the
# height of the snake's bands in um; -no_last lists flops that may not end a
# chain (a synchroniser's first stage). The flops are split by x into strips
# of equal count, west to east, and chain k runs within strip k.
proc stitch_scan_chains {args} {
  array set option {-first_bit 0 -chains 4 -limit 1000 -band 1.08 -flops {} -exclude {} -no_last {}}
  array set option $args
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  set flops [scan_flops $option(-exclude)]
  if {[llength $option(-flops)] > 0} {
    set wanted [dict create]
    foreach inst $option(-flops) {
      dict set wanted $inst 1
    }
    set flops [lmap flop $flops {expr {[dict exists $wanted [lindex $flop 0]] ? $flop : [continue]}}]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan: no scan flops to stitch"
  }

  set lengths {}
  for {set index 0} {$index < $option(-chains)} {incr index} {
    set bit   [expr {$option(-first_bit) + $index}]
    set first [expr {$index * $total / $option(-chains)}]
    set last  [expr {($index + 1) * $total / $option(-chains) - 1}]
    set order [snake_order [lrange $flops $first $last] [expr {round($option(-band) * $dbu)}]]
    set order [keep_off_end $order $option(-no_last)]
    set count [llength $order]
    if {$count > $option(-limit)} {
      error "scan: chain $bit has $count flops, over the limit of $option(-limit)"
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
    lappend lengths $count
  }
  return $lengths
}

# Chain end kept off some flops
# A flop that may not end a chain trades places with the last one that may.
proc keep_off_end {order patterns} {
  if {[llength $patterns] == 0} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![name_matches [[lindex $order $index] getName] $patterns]} {
      set inst [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: every flop of a chain is barred from its end"
}

# Scan inputs and ports behind a net, across repeaters
# Each entry is {kind object inversions}.
proc repeated_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen  {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend queue [list $out [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Chain trace in the database
# Follows chain k, for each k of bits, from scan_in[k] to scan_out[k]. Each
# entry is {flops inversions fault order k}: inversions counts the flops' QN
# and the inverters on the links, and fault is empty for a whole chain.
proc trace_scan_chains {bits limit} {
  set block  [ord::get_db_block]
  set traced {}
  set met    [dict create]
  foreach chain $bits {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net   [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
    set order {}
    set inversions 0
    set fault "no path to scan_out\[$chain\]"
    while {$net != "NULL" && [llength $order] <= $limit} {
      set flops {}
      set end   ""
      foreach load [repeated_loads $net] {
        lassign $load kind object steps
        if {$kind eq "flop"} {
          lappend flops [list $object $steps]
        } elseif {$object eq "scan_out\[$chain\]"} {
          set end $steps
        }
      }
      if {$end ne "" && [llength $flops] == 0} {
        incr inversions $end
        set fault ""
        break
      }
      if {[llength $flops] != 1} {
        set fault "[llength $flops] scan inputs after link [llength $order]"
        break
      }
      lassign [lindex $flops 0] flop steps
      if {[dict exists $met [$flop getName]]} {
        set fault "[$flop getName] met twice"
        break
      }
      dict set met [$flop getName] $chain
      lappend order $flop
      incr inversions [expr {$steps + 1}]
      set net [[$flop findITerm QN] getNet]
    }
    lappend traced [list [llength $order] $inversions $fault $order $chain]
  }
  return $traced
}

# Chain file
# One header line a chain, its parity from the trace, then the flops in order.
proc write_chain_file {traced file_name} {
  set file [open $file_name w]
  puts $file "# chain scan_in scan_out flops inversion"
  foreach entry $traced {
    lassign $entry count inversions fault order chain
    if {$fault ne ""} {
      close $file
      error "scan: chain $chain is broken: $fault"
    }
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $count [expr {$inversions % 2}]"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
  }
  close $file
}
