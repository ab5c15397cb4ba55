# -----------------------------------------------------------------------------
# drt.tcl : sdm_top_sg12_r3 detailed routing
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage drt
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/netlist.tcl
source flow/sdm_top_sg12_r3/clocks.tcl
source flow/sdm_top_sg12_r3/reports.tcl
source flow/sdm_top_sg12_r3/hold_trim.tcl
source flow/sdm_top_sg12_r3/xtalk_delay.tcl

# Global route first
# A global route with overflow would leave the detailed router to fail
# slowly; the stage stops instead.
set record [string trim [read_file $report_dir/grt_overflow.txt]]
if {![regexp {^reserve_excess (\d+) routable (\d)$} $record -> excess routable]} {
  error "drt: unread global route record '$record'"
}
if {$routable != 1} {
  error "drt: the global route overflows"
}

open_top_checkpoint grt
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [pass_through_nets] pass_nets pass_between
source_hook drt

detailed_route \
  -output_drc $report_dir/drt_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

set violations [drc_count $report_dir/drt_violations.rpt]
puts "drt: $violations violations after the route"

# Tile clock pins against their boundary registers
# Measured on extracted wires at SS, where the offsets are largest; the
# SPEF is read into each corner, since one extraction annotates the first
# corner alone.
file mkdir $build_dir/scratch
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/scratch/drt_balance.spef
foreach corner $kit_corners {
  read_spef -corner $corner $build_dir/scratch/drt_balance.spef
}
balance_tile_clocks ss $tile_clock_tolerance $tile_clock_rounds $clock_buffer_list
if {[move_boundary_registers ss $boundary_move_limit $boundary_move_radius $boundary_leaf_fanout \
  $boundary_delay_buffer] > 0} {
  source_hook clock_edits
}
balance_tile_clocks ss $tile_clock_tolerance 1 $clock_buffer_list

# Port hold cells beyond need
# On the same extracted wires, a port register short of setup whose hold
# at FF has room takes a smaller first hold cell (hold_trim.tcl).
unset_dont_use $hold_cells
set trimmed [trim_port_hold_cells $hold_trim_cells $hold_trim_setup $hold_trim_floor]
set_dont_use $dont_use_cells
puts "drt: $trimmed port hold cells trimmed"
if {$trimmed > 0} {
  source_hook hold_trim
}

# Timing on extracted wires
# The estimates of the earlier stages differ most on the clock wires, so
# setup and hold are repaired once more on extracted parasitics, routes
# included (hook).
unset_dont_use $hold_cells
source_hook drt_repair
set_dont_use $dont_use_cells

# Delay cells on the data pins that fail the crosstalk hold bound
# The table names each pin with its cells and the late setup room that
# bounds them (xtalk_delay_pins.tsv, from the crosstalk analysis of an
# earlier layout of this level with the same clock tree). The cells go in
# after the repairs, so that no repair takes them out again.
unset_dont_use $hold_cells
set delay_cells [insert_xtalk_delay_cells $xtalk_delay_table]
set_dont_use $dont_use_cells
puts "drt: $delay_cells crosstalk delay cells"
if {$delay_cells > 0} {
  source_hook xtalk_delay
}

# Markers left by the route are mended in place (hook), then the whole
# layout is checked afresh.
source_hook drt_finish
drt::check_drc -output_file $report_dir/drt_check.rpt
set remaining [drc_count $report_dir/drt_check.rpt]
puts "drt: $remaining violations on the final check"
set record [open $report_dir/drt_violations.txt w]
puts $record "route $violations final $remaining"
close $record

check_placement

# Supply pins of the cells that this stage added
global_connect
save_checkpoint drt
