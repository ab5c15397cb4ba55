# -----------------------------------------------------------------------------
# critical_registers.tcl : registers that end the tile's near-critical paths
# -----------------------------------------------------------------------------
# Usage:
#   TILE_NETLIST=N TILE_SPEF=S TILE_SDC=C CRITICAL_SLACK_PS=60 CRITICAL_LIST=F \
#   sta -no_init -no_splash -threads 4 -exit scripts/sg12/critical_registers.tcl
# Writes the instance name of every register whose data pin has a setup
# slack under CRITICAL_SLACK_PS at SS in the functional mode, one a line,
# for the layout picture. Fails when the design cannot be read or the list
# comes out empty, since a tile always has a worst path.

set ::timing_procs_only 1
source scripts/flat_timing.tcl

proc critical_session {} {
  set ::env(SIGNOFF_MODE) func
  set list_file [setting CRITICAL_LIST ""]
  if {$list_file eq ""} {
    error "CRITICAL_LIST is not set"
  }
  set limit [setting CRITICAL_SLACK_PS 60]
  set work_dir [file dirname $list_file]
  report_open $list_file.rpt
  if {[catch {
    set inputs [dict create tile_netlist [setting TILE_NETLIST ""] \
                  tile_spef [setting TILE_SPEF ""] tile_sdc [setting TILE_SDC ""]]
    read_design sdm_tile $inputs SS [file join $work_dir liberty]
    read_constraints sdm_tile $inputs $work_dir
    set ends [find_timing_paths -path_delay max -group_path_count 100000000 \
                -endpoint_path_count 1 -slack_max $limit]
    set names {}
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      regsub {/[^/]+$} [get_full_name $pin] "" name
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error "no register has a setup slack under $limit ps"
    }
    set handle [open $list_file w]
    puts $handle "# registers with setup slack under $limit ps at SS, func"
    # Written as the DEF names them, with bus brackets escaped
    foreach name $names {
      puts $handle [string map {\[ \\[ \] \\]} $name]
    }
    close $handle
    figure critical_registers [llength $names]
  } message]} {
    fail "session stopped: $message"
  }
  return [report_close]
}

exit [expr {[critical_session] ? 0 : 1}]
