# -----------------------------------------------------------------------------
# scan_swap.tcl : sdm_tile_sg12_r3 flops to their scan twins
# -----------------------------------------------------------------------------
# The flow's own scan commands fail on this kit, so an odb script swaps each
# DFFHQN for the SDFH of the same drive and ties SE to scan_en. SI stays open
# until the chains are stitched by location after global placement.

set level sdm_tile_sg12_r3
set stage scan_swap
source flow/common/stage.tcl
source flow/common/scan.tcl

open_checkpoint floorplan $sdc_file

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped"

# Check
set plain [llength [masters_in_use {DFF*}]]
if {$plain > 0} {
  error "scan: $plain plain flop masters still in use"
}

report_design_area
save_checkpoint scan_swap
