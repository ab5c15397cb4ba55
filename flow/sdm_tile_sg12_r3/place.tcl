# -----------------------------------------------------------------------------
# place.tcl : sdm_tile_sg12_r3 placement, scan stitching and repair
# -----------------------------------------------------------------------------

set level sdm_tile_sg12_r3
set stage place
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

open_checkpoint pdn $sdc_file
set_dont_use $dont_use_cells

# Tie cells
# Each load gets its own tie cell, close to it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# Global placement
# SLVT cells are kept out until setup repair, which may use them on paths
# that need them.
set_dont_use *_ASAP7_75t_SL
global_placement -timing_driven -density $place_density

# Scan chains by location
# Bands of 1.08 um (four rows) keep each link within a few rows.
set lengths [stitch_scan_chains -chains $scan_chains -limit $scan_chain_limit -band 1.08]
puts "scan: chains of $lengths flops"

# Port buffers
# The sign-off electrical check asks for a buffer at every switching port.
buffer_ports
global_placement -incremental -timing_driven -density $place_density

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose

# Setup repair
# The first pass keeps LVT; the second may take SLVT on the paths that still
# fail, so that SLVT stays under its limit of 28% of cells.
source tools/pnr/repair_options.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 {*}$pnr_slvt_repair_args

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Chain record after repair
# Repair may put repeaters into scan links, so the chains are traced again.
set traced [trace_scan_chains $scan_chain_bits $scan_chain_limit]
write_chain_file $traced $build_dir/scan_chains.txt

report_stage place
save_checkpoint place 1

# Placed netlist, scan stitched, for the equivalence proof
write_verilog -remove_cells $tap_master $build_dir/place.v
source tools/pnr/end_checks.tcl
