# -----------------------------------------------------------------------------
# cts.tcl : sdm_top_sg12_r3 clock trees and repair after them
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage cts
set kit_corners {ss ff}
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/netlist.tcl
source flow/sdm_top_sg12_r3/clocks.tcl
source flow/sdm_top_sg12_r3/reports.tcl
source flow/common/scan.tcl
source flow/sdm_top_sg12_r3/scan.tcl
source flow/sdm_top_sg12_r3/spares.tcl

open_top_checkpoint place
set_dont_use $dont_use_cells

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them far from their registers. Their pins leave the clock gates'
# outputs while the tree is built, so that the gates, placed beside the
# SRAMs, are balanced as register sinks; the pins then return.
set sram_clocks {}
foreach iterm [sram_clock_iterms] {
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Spare flops off the tree too (DR-14): they join a leaf once it stands
set spare_flop_list [spare_flops]
foreach flop $spare_flop_list {
  [$flop findITerm CLK] disconnect
}

# Trees
# The trunk takes the strongest buffer. With the tree builder's own
# pick, BUFx4 cells drove the trunk's long wires in a trial of run 015,
# the tiles' clock pins were reached 130 ps later than in run 014, and
# every register waited for them. The router's own options for the tree
# and its evening-out come from its hooks.
set cts_args [list -buf_list $clock_buffer_list -root_buf $clock_root_buffer \
  -tree_buf $clock_trunk_buffer]
source_hook cts_options
clock_tree_synthesis {*}$cts_args
source_hook cts_balance

foreach {iterm net} $sram_clocks {
  $iterm connect $net
}
set joined [join_spare_flop_clocks $spare_flop_list $boundary_leaf_fanout]
puts "cts: $joined spare flops joined to leaves and marked dont_touch"

# Clock wires spaced from their neighbours, with the SRAM and spare flop
# pins joined: leaves, trunk, and the named spans (settings.tcl)
set leaf_nets [apply_clock_leaf_spacing $clock_leaf_rule $clock_leaf_spacing]
puts "cts: spacing rule on $leaf_nets clock leaf nets"
set trunk_nets [apply_clock_trunk_spacing $clock_trunk_rule $clock_trunk_spacing \
  $clock_builder_rule]
puts "cts: spacing rule on $trunk_nets clock trunk nets"
set span_nets [apply_clock_span_spacing $clock_span_rule $clock_span_spacing $clock_span_nets]
puts "cts: wider spacing rule on $span_nets named clock spans"

# Port budgets now count from the built tree
set clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# SRAMs clocked ahead of the registers by their hold time
raise_sram_gates $sram_clock_advance

# Repair after the tree
repair_timing -setup
repair_hold
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_arrivals {clk_core clk_fab} ss $report_dir/cts_clock_arrivals.rpt
report_top_stage cts

# Supply pins of the cells that this stage added
global_connect
save_checkpoint cts 1
