# -----------------------------------------------------------------------------
# eco.tcl : sdm_top_sg12 ECO 2, the patch routed in a scratch session
# -----------------------------------------------------------------------------
# Starts from release 1.2's final DEF, the released masks. The patch joins
# spare gates of groups ahb_0 and ahb_1 into the AHB-Lite slave; no cell
# is added, removed, moved or resized, and fill stays. Every net that the
# patch does not touch is made special with its shapes (DR-11), so that
# the router routes the ECO's nets alone, on M2 to M4 with pin access on
# M1, and cannot move a neighbour or a clock trunk. The routed DEF of this
# scratch session gives only the ECO's nets; scripts/eco2/splice_def.py
# puts their entries into the released DEF.

set level sdm_top_sg12_eco2
set stage eco
set kit_corners {ss}
source flow/common/stage.tcl
source flow/sdm_top_sg12/macros.tcl
source flow/sdm_top_sg12_eco2/patch.tcl

set scratch_dir $build_dir/scratch
file mkdir $scratch_dir

# -----------------------------------------------------------------------------
# Start and patch
# -----------------------------------------------------------------------------
# The scratch session reads the released DEF: nets read from a DEF carry
# no dont_touch, and the held nets are thrown away with the session.
read_kit
read_macro_views
read_def $start_def
set block [ord::get_db_block]

set statements [read_patch $patch_file]
set faults [check_patch_start $statements]
if {$faults > 0} {
  error "eco: $faults faults in the patch against the start; nothing edited"
}

# The layers of each touched net's released wire, before it goes: a cut or
# joined net whose wire reached above M4 would change an upper mask.
set touched [apply_patch $statements]
set report [open $report_dir/eco_nets.rpt w]
puts $report "# ECO 2 nets: name, kind (new, joined: pins added, cut: a pin left),"
puts $report "# released wire layers, pins after the patch"
set upper_faults 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  foreach layer $layers {
    if {$layer ni {M1 M2 M3 M4 VIA12 VIA23 VIA34}} {
      puts "eco: FAIL $name had wire on $layer, above the ECO's layers"
      incr upper_faults
    }
  }
  puts $report [format "%-24s %-6s %-40s %s" $name [dict get $touched $name] \
    [expr {$layers eq "" ? "-" : [join $layers ,]}] [net_pin_set $net]]
}
close $report
puts "eco: [dict size $touched] nets touched: [llength [dict keys [dict filter $touched value new]]] new,\
  [llength [dict keys [dict filter $touched value joined]]] joined, [llength [dict keys [dict filter $touched value cut]]] cut"
if {$upper_faults > 0} {
  error "eco: $upper_faults touched nets had wire above M4; their rerouting would change an upper mask"
}

# Each touched net is routed anew: its released wire goes.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# -----------------------------------------------------------------------------
# Scratch session: hold every other net
# -----------------------------------------------------------------------------
lassign [hold_other_nets $touched] held shapes
puts "eco: [llength $held] nets held as special, $shapes shapes copied"

# -----------------------------------------------------------------------------
# Route the ECO's nets
# -----------------------------------------------------------------------------
set_routing_layers -signal ${eco_bottom_layer}-${eco_top_layer}
global_route -verbose
# A call that leaves violations is followed by another, which goes on from
# its wires (the router's own advice, DRT-9984), up to eco_route_calls.
set violations -1
for {set call 1} {$call <= $eco_route_calls && $violations != 0} {incr call} {
  detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -or_seed $eco_route_seed -output_drc $report_dir/eco_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: route call $call leaves $violations violations"
}

# -----------------------------------------------------------------------------
# Judge the ECO's wires
# -----------------------------------------------------------------------------
# Each net with two pins or more has a wire on the ECO's layers only; a
# net over eco_long_net_um has a strong spare driver.
set faults 0
set report [open $report_dir/eco_wires.rpt w]
puts $report [format "# %-22s %-6s %8s %8s %-22s %s" net kind hpwl_um wire_um driver layers]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [llength [net_pin_set $net]]
  set layers [wire_layers $net]
  set length [net_wire_um $net]
  set driver [net_driver_master $net]
  puts $report [format "%-24s %-6s %8.2f %8.2f %-22s %s" $name [dict get $touched $name] \
    [net_hpwl_um $net] $length $driver [expr {$layers eq "" ? "-" : [join $layers ,]}]]
  if {$pins >= 2 && $layers eq ""} {
    puts "eco: FAIL $name has $pins pins and no wire"
    incr faults
  }
  foreach layer $layers {
    if {$layer ni {M1 M2 M3 M4 VIA12 VIA23 VIA34}} {
      puts "eco: FAIL $name has wire on $layer"
      incr faults
    }
  }
  if {[patch_net_is_new $name] && $length > $eco_long_net_um && $driver ni $eco_strong_drivers} {
    puts "eco: FAIL $name is [format %.1f $length] um long and driven by $driver"
    incr faults
  }
}
close $report
set wiring_faults [check_wiring]
puts "eco: check_wiring found $wiring_faults faults"
if {$violations > 0 || $faults > 0} {
  error "eco: $violations routing violations and $faults wire faults"
}

write_def $scratch_dir/route.def

# Used spares, as the spare check reads them: used INSTANCE MASTER GROUP
set handle [open $report_dir/spares_used.txt w]
puts $handle "# Spare gates that ECO 2 wires (flow/sdm_top_sg12_eco2/patch.txt)"
foreach statement $statements {
  if {[lindex $statement 0] eq "spare"} {
    lassign $statement kind group name master pins
    puts $handle "used $name $master $group"
  }
}
close $handle
set handle [open $scratch_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle "$name [dict get $touched $name]"
}
close $handle
