# -----------------------------------------------------------------------------
# place.tcl : sdm_top_sg12_r3 placement, scan chains and repair at SS
# -----------------------------------------------------------------------------

set level sdm_top_sg12_r3
set stage place
set kit_corners {ss}
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12_r3/macros.tcl
source flow/sdm_top_sg12_r3/geometry.tcl
source flow/sdm_top_sg12_r3/netlist.tcl
source flow/sdm_top_sg12_r3/scan.tcl
source flow/sdm_top_sg12_r3/reports.tcl
source flow/sdm_top_sg12_r3/spares.tcl

open_top_checkpoint pins
set_dont_use $dont_use_cells

# Crosstalk cures off
# laypnr's repairs buffer every net into or over a hardened block for
# edges far sharper than any limit asks (71 ps against Liberty's 320 ps
# at SS), against coupling from switching neighbours. In release 1.2 the
# global route stage alone put 3,681 such buffers on 3,293 nets
# (RSZ-9972). Sign-off times the top on its extracted wires and holds
# Liberty's slew, capacitance and fanout limits, which repair_design
# still keeps; no check of the specification asks for the cures. The
# setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0

# Pass-through bus
# Stage A stands in the north band and stage B in the south band. The
# wire between them runs over the tiles on M7, where no cell can stand,
# so it must not be buffered: a buffer would land in a channel.
lassign [pass_through_nets] pass_nets pass_between
foreach net $pass_nets {
  set_dont_touch [get_nets [$net getName]]
}
set north_group [[ord::get_db_block] findGroup north]
foreach inst $pass_between {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $north_group addInst $inst
}
puts "place: [llength $pass_nets] stage A to stage B nets held unbuffered"

# SRAM clock gates beside the SRAMs' clock pins
# Each SRAM port has its own gate; standing next to the pin, the gate's
# output wire is a micron long, so the SRAM is clocked as closely as the
# gate's own registers once the tree balances the gates. The SRAM clock
# pin takes 25 fF, on which the RTL's ICGx1 gave 308 ps of slew and
# 149 ps of delay, so the gate takes a stronger drive of the same cell.
foreach iterm [sram_clock_iterms] {
  set gate [net_driver [$iterm getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
  }
  if {![$gate swapMaster [master_named $sram_clock_gate]]} {
    error "place: [$gate getName] does not take $sram_clock_gate"
  }
  place_beside_west_pin $gate $iterm $sram_pin_keepout
}

# Global placement within the regions
# The regions act as fences: no other cell may stand in them. So this
# pass changes no cells (no buffering inside it), and the regions are
# taken away once the units stand in their bands; repair buffers and the
# clock tree then go beside the cells they serve.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0
report_region_adherence $report_dir/place_regions.rpt
remove_regions

# Spare gates beside the units, now that the units stand
set spare_group_cells [create_spare_groups]
puts "place: [dict size $spare_group_cells] spare groups created"

# Chains, stitched by location
set chain_lengths [stitch_top_chains $scan_plan $scan_chain_limit $scan_band_height \
  $scan_exclude $scan_last_exclude]
puts "place: chains $chain_lengths"

# Port buffers
# Every port that switches meets a buffer or an inverter before any
# logic. The buffers go in after the chains, which drive the scan
# outputs, and before the repair, which sizes and places them.
set port_buffers [insert_port_buffers $port_buffer_cell]
set record [open $report_dir/place_port_buffers.rpt w]
foreach {port buffer} $port_buffers {
  puts $record [format "%-16s %s" $port $buffer]
}
close $record
puts "place: [expr {[llength $port_buffers] / 2}] port buffers"
detailed_placement
fix_spare_groups $spare_group_cells
write_spare_plan $spare_group_cells $report_dir/spares_plan.txt

# Repair
# Setup repair removes buffers that no slack asks for, a port buffer
# among them, so the buffers are held once the first repair has sized
# them.
estimate_parasitics -placement
repair_design
foreach {port buffer} $port_buffers {
  set_dont_touch [get_cells $buffer]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_top_stage place
write_top_chain_file $scan_plan $scan_chain_limit $build_dir/scan_chains.txt
write_spare_list $report_dir/spares_place.txt 0

# Supply pins of the cells that this stage added
global_connect
save_checkpoint place 1
source tools/pnr/end_checks.tcl
