# -----------------------------------------------------------------------------
# bitslice.tcl : sdm_tile_sg12_r3 metric and class-sum registers on their sites
# -----------------------------------------------------------------------------
# T2 metrics, T3 subset minima and T4 class sums stand in columns by
# polarization, slot or subset and bit: X west, joint sums M[c] in the
# centre, Y east. They are fixed before global placement, which places the
# rest of the logic around them.

set level sdm_tile_sg12_r3
set stage bitslice
source flow/common/stage.tcl
source flow/common/bitslice.tcl

open_checkpoint scan_swap $sdc_file

# Bands from the area of the data flow's slabs
set areas [slab_areas $flow_slabs]
set rows  [band_rows $bitslice_bands $flow_slabs $areas [llength [[ord::get_db_block] getRows]] \
  $bitslice_bits $bitslice_tier_gap $bitslice_families]
set report [open $report_dir/bitslice_bands.rpt w]
foreach slab $flow_slabs area $areas {
  puts $report [format "slab %-8s %8.1f um2" [lindex $slab 0] $area]
}
foreach entry $rows {
  puts $report [format "band %-8s first row %d from the north" {*}$entry]
}
close $report
puts [exec cat $report_dir/bitslice_bands.rpt]

# Sites
set sites [assign_bitslice_sites $bitslice_families $bitslice_bands $rows $bitslice_bits $bitslice_tier_gap]
write_bitslice_sites $sites $build_dir/bitslice_sites.txt
place_bitslice_sites $sites
puts "bitslice: [llength $sites] registers fixed on their sites"

save_checkpoint bitslice
