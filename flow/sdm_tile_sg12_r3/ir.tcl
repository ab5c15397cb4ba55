# -----------------------------------------------------------------------------
# ir.tcl : sdm_tile_sg12_r3 static IR drop estimate from the M6 pins
# -----------------------------------------------------------------------------
# The flow's own estimate behind the grid's sizes; sign-off judges the drop
# with its workload's activity. Power is taken at TT with every input
# toggling in half the cycles (random symbols at full rate), and the grid is
# fed on its M6 straps, which are the tile's supply pins.

set level sdm_tile_sg12_r3
set stage ir
set kit_corners {tt}
set clock_tree_built 1
source flow/common/stage.tcl

read_kit
read_db $build_dir/final/$design_name.odb
read_constraints $sdc_file
set_wire_models
read_spef $build_dir/final/$design_name.spef

set_power_activity -input -activity $ir_input_activity -duty 0.5
report_power > $report_dir/ir_power.rpt

# Drop per supply net
set report [open $report_dir/ir.rpt w]
foreach {net voltage} [list VDD $ir_supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type STRAPS
  puts $report [sta::redirect_string_end]
}
close $report
puts [exec cat $report_dir/ir_power.rpt $report_dir/ir.rpt]
