# -----------------------------------------------------------------------------
# paths.tcl : slack of the paths that ECO 2 changes, setup at SS, hold at FF
# -----------------------------------------------------------------------------
# Sourced by the plan and the finish stage with corners ss and ff loaded.
# The endpoints are the three response registers' D pins and the two read
# data ports; each line gives the worst setup slack at SS and the worst
# hold slack at FF into it, in ps.

set eco_endpoints {
  {u_format.u_ahb_regs.hreadyout$_SDFF_PP1_/D}
  {u_format.u_ahb_regs.hresp$_SDFF_PP0_/D}
  {u_format.u_ahb_regs.data_phase_valid$_SDFFE_PP0P_/D}
  hrdata[0]
  hrdata[1]
}

proc eco_endpoint {name} {
  if {[string match */* $name]} {
    set pins [get_pins -quiet $name]
  } else {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "paths: endpoint $name matches [llength $pins] objects"
  }
  return $pins
}

# Worst slack of the paths to one endpoint, in ps, or an error if none
proc eco_endpoint_slack {endpoint delay corner} {
  set paths [find_timing_paths -to $endpoint -path_delay $delay {*}[scene_option $corner] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "paths: no $delay path to [get_full_name $endpoint] at $corner"
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc report_eco_paths {summary full} {
  global eco_endpoints
  set out [open $summary w]
  puts $out [format "# %-48s %12s %12s" endpoint setup_ss_ps hold_ff_ps]
  set detail [open $full w]
  close $detail
  foreach name $eco_endpoints {
    set endpoint [eco_endpoint $name]
    set setup [eco_endpoint_slack $endpoint max ss]
    set hold [eco_endpoint_slack $endpoint min ff]
    puts $out [format "%-50s %12.2f %12.2f" $name $setup $hold]
    report_checks -to $endpoint -path_delay max {*}[scene_option ss] -format full_clock_expanded >> $full
    report_checks -to $endpoint -path_delay min {*}[scene_option ff] -format full_clock_expanded >> $full
  }
  close $out
  puts [read_file $summary]
}
