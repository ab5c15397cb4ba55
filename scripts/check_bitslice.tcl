# -----------------------------------------------------------------------------
# check_bitslice.tcl : bit-slice registers against their assigned sites
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with CHECK_LEVEL
# and CHECK_STAGE (or CHECK_DB) in the environment. Counts the registers of
# the sites file whose origin lies within 2 um of its site, and exits 1 when
# fewer than 95% do, or when a register is missing.

set level     $::env(CHECK_LEVEL)
set stage     $::env(CHECK_STAGE)
set build_dir build/$level
set db_file   $build_dir/$stage.odb
set run_name  $stage
if {[info exists ::env(CHECK_DB)]} {
  set db_file  $::env(CHECK_DB)
  set run_name [file rootname [file tail $db_file]]
}
set sites_file $build_dir/bitslice_sites.txt
set radius     2.0
set required   0.95

source flow/common/kit.tcl
source flow/common/bitslice.tcl
read_db $db_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set sites [read_bitslice_sites $sites_file]
if {[llength $sites] == 0} {
  error "check_bitslice: no sites in $sites_file"
}

# Displacement of each register
set report  [open $build_dir/reports/check_bitslice_$run_name.rpt w]
set within  0
set missing 0
set worst   0.0
set by_family [dict create]
foreach site $sites {
  lassign $site family column bit site_x site_y orient name
  dict incr by_family "$family total"
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    incr missing
    puts $report "missing  $name"
    continue
  }
  set origin   [$inst getLocation]
  set distance [expr {hypot([lindex $origin 0] / double($dbu) - $site_x, [lindex $origin 1] / double($dbu) - $site_y)}]
  set worst    [expr {max($worst, $distance)}]
  if {$distance <= $radius} {
    incr within
    dict incr by_family "$family within"
  } else {
    puts $report [format "moved    %-40s %7.3f um" $name $distance]
  }
}

# Result
set total [llength $sites]
set share [expr {double($within) / $total}]
foreach key [lsort [dict keys $by_family "* total"]] {
  set family    [lindex $key 0]
  set in_family 0
  if {[dict exists $by_family "$family within"]} {
    set in_family [dict get $by_family "$family within"]
  }
  puts $report [format "family   %-8s %4d of %4d within %.1f um" \
    $family $in_family [dict get $by_family $key] $radius]
}
set line [format "bit-slice registers within %.1f um of their sites: %d of %d (%.2f%%), %d missing,\
 largest displacement %.3f um" $radius $within $total [expr {100.0 * $share}] $missing $worst]
puts $report $line
puts $line
set ok [expr {$share >= $required && $missing == 0}]
set summary [expr {$ok ? "1 passed, 0 failed" : "0 passed, 1 failed"}]
puts $report $summary
close $report
puts $summary
if {!$ok} {
  exit 1
}
