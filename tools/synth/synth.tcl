# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at SS
# -----------------------------------------------------------------------------
# Settings come from the environment, as flow/synth.mk exports them.

# Settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set threads    [setting SYNTH_THREADS]
set sdc_file   [setting SYNTH_SDC]
set sdc_dir    [setting SYNTH_SDC_DIR]
set effort     [setting SYNTH_EFFORT medium]
set blackboxes [setting SYNTH_BLACKBOXES none]
set macro_libs [setting SYNTH_MACRO_LIBS none]
set resets     [setting SYNTH_RESETS none]

file mkdir $out_dir
set_thread_count $threads

# Libraries, LVT first
# The first library sets the time unit (ps), so the SRAM view in ns and
# the tile's own views are read after every cell library.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
if {$macro_libs ne "none"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
set_dont_use [setting SYNTH_DONT_USE]

# Wire estimate
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_RC]

# Margin for the layout
# Register paths take 5% more than the constraints' own derate, which met
# more clocks after layout at about 1% of area.
set_layout_estimate -figures {derate 0.05}

# Tie cells and port buffers
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer [setting SYNTH_PORT_BUFFER]

# Register rules
# Every register of the RTL keeps its cell, name and polarity, because the
# sign-off RTL check pairs registers by name and cannot follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$resets ne "none"} {
  set_reset_inputs $resets
}

# Sources
set read_options [list -top $top]
if {$blackboxes ne "none"} {
  foreach module $blackboxes {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]

# Constraints
read_sdc -read_dir $sdc_dir $sdc_file

# Clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet *.u_icg]
puts "synth.tcl: [llength $gates] clock gates held by set_dont_touch"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Build
synthesize -effort $effort -stages $out_dir/stages -removed $out_dir/$top.removed.txt

# Netlist
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# Reports
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
report_check_types > $out_dir/$top.electrical.rpt

# Cell summary
# Standard cells only; cells_without_buffers_ties leaves out buffers and
# tie cells, as sign-off's count of logic cells does.
set cells      0
set logic      0
set slvt       0
set flops      0
set area       0.0
set boxes      0
set macros     0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set size   [get_property $cell area]

  # Black boxes and macros are counted apart
  if {$size eq ""} {
    incr boxes
    continue
  }
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set area [expr {$area + $size}]
  incr cells
  if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
    incr logic
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}

set summary [open $out_dir/$top.summary.txt w]
puts $summary [format "%-28s %s" top $top]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %d" black_boxes $boxes]
puts $summary [format "%-28s %d" macros $macros]
puts $summary [format "%-28s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-28s %d" cells_without_buffers_ties $logic]
puts $summary [format "%-28s %.1f" area_um2 $area]
puts $summary [format "%-28s %d" flops $flops]
puts $summary [format "%-28s %d" slvt_cells $slvt]
puts $summary [format "%-28s %.1f" slvt_share_pct [expr {100.0 * $slvt / $cells}]]

# Flops and worst setup slack by capturing clock
# Slack here takes ideal clocks and wires by fan-out, as report_results does.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -data_pins]
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  set count 0
  foreach cell [all_registers -clock $name -cells -edge_triggered] {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      incr count
    }
  }
  puts $summary [format "%-28s %d" flops_$name $count]
  puts $summary [format "%-28s %.1f" worst_slack_ps_$name $worst]
}

# Outputs as a path group of their own
set worst 1e30
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack < $worst} {
    set worst $slack
  }
}
puts $summary [format "%-28s %.1f" worst_slack_ps_outputs $worst]
puts $summary [format "%-28s %.1f" worst_slack_ps_all [worst_slack -max]]
close $summary

report_checks -path_count 20 > $out_dir/$top.timing.rpt
