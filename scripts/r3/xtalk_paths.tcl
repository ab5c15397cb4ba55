# -----------------------------------------------------------------------------
# xtalk_paths.tcl : end reports of the crosstalk bound for the delay-cell table
# -----------------------------------------------------------------------------
# Usage (environment as scripts/xtalk/bound.tcl, flat scope, on an analysis's
# pass 1 parasitics, late x2 and early x0):
#   XT_SCOPE=flat SIGNOFF_MODE=MODE XT_CORNER=CORNER XT_WORK=DIR XT_LATE=... XT_EARLY=... \
#   TILE_NETLIST=... TILE_SDC=... TOP_NETLIST=... TOP_SDC=... [XT_ALL_SETUP=1] \
#     sta -no_init -no_splash -threads 2 -exit scripts/r3/xtalk_paths.tcl
# Writes in DIR: hold_paths.rpt and setup_paths.rpt (every failing path in
# full, one per endpoint), hold_pins_hold.rpt and hold_pins_setup.rpt (end
# reports of the pins that fail hold: their hold slack, and their late setup
# slack), and with XT_ALL_SETUP=1 all_setup.rpt (every endpoint's late setup
# slack). scripts/r3/xtalk_delay_pins.py reads the end reports. The session
# reads the design and constraints as the bound does, and exits 1 when it
# cannot.
set ::bound_procs_only 1
source [file join [file dirname [info script]] .. xtalk bound.tcl]

set scope [required XT_SCOPE]
set corner [required XT_CORNER]
set work_dir [required XT_WORK]
file mkdir $work_dir
report_open [file join $work_dir paths.rpt]
if {[catch {
  set inputs [bound_inputs $scope]
  read_bound_design $scope $inputs $corner [file join $work_dir liberty]
  read_constraints flat $inputs $work_dir
  report_checks -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > [file join $work_dir hold_paths.rpt]
  report_checks -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > [file join $work_dir setup_paths.rpt]

  # Late (x2) setup slack at every data pin that fails hold
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  figure hold_endpoints_failing [llength $pins]
  if {[llength $pins] > 0} {
    report_checks -path_delay max -to [get_pins $pins] -group_path_count 5000 -endpoint_path_count 1 \
      -format end -digits 2 > [file join $work_dir hold_pins_setup.rpt]
    report_checks -path_delay min -to [get_pins $pins] -group_path_count 5000 -endpoint_path_count 1 \
      -format end -digits 2 > [file join $work_dir hold_pins_hold.rpt]
  }
  # Late (x2) setup slack of every endpoint, for the delay cells' bound
  if {[setting XT_ALL_SETUP 0] == 1} {
    report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
      -format end -digits 2 > [file join $work_dir all_setup.rpt]
  }
} message]} {
  fail "session stopped: $message"
}
exit [expr {[report_close] ? 0 : 1}]
