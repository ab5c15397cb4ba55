# -----------------------------------------------------------------------------
# retime_tile.tcl : a routed tile timed at another period, by stage class
# -----------------------------------------------------------------------------
# Usage, one session a corner:
#   TILE_NETLIST=N TILE_SPEF=S TILE_SDC=C TIMING_CORNER=SS SIGNOFF_MODE=func \
#   RETIME_REPORT=R sta -no_init -no_splash -threads 4 -exit scripts/sg12/retime_tile.tcl
# The design is read as flat_timing.tcl reads the tile scope. Every endpoint's
# worst path is put in a class by the pipeline stage of its start and end
# registers (specification, section 3.2). For each class the report gives
# the endpoints, the failing ones, the worst and total negative slack, and
# the worst path with its logic depth and cell mix. The session fails when
# an input is missing or a class table comes out empty; negative slack is
# the figure sought, not a failure.

set ::timing_procs_only 1
source scripts/flat_timing.tcl

# Stage of a register or port by its name, as the RTL names the registers
proc stage_of {name} {
  set rules {
    {^(clk_core|rst_n|scan_|sym_|cfg_we|cfg_addr|cfg_wdata|cfg_apply)} IN
    {^(dec_|llr_)} OUT
    {^(cfg_|stage_|in_reset|u_metric\.symbol_)} T0
    {^u_format\.(alpha_._word|pair_word|shadow_)} FMT0
    {^u_format\.active_alpha} FMT_ALPHA
    {^u_format\.active_pair} FMT_PAIR
    {^u_format\.active_shift} FMT_SHIFT
    {^u_metric\.magnitude} T1
    {^u_metric\.metric} T2
    {^u_subset} T3
    {^u_combiner} T4
    {^u_trees\.(x_half_min|y_half_min|class_min|decision_index|decision_key|decision_slot)} T5
    {^u_trees\.(llr_difference|decision_label)} T6
    {^u_round} T7
  }
  set name [string map {\\ ""} $name]
  foreach {pattern stage} $rules {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  return OTHER
}

# Register or port name of a path's start or end pin
proc point_name {pin} {
  set name [get_full_name $pin]
  if {![get_property $pin is_port]} {
    # A pin's name is its instance's name, '/', then the cell pin
    regsub {/[^/]+$} $name "" name
  }
  return $name
}

# Depth and cell mix of one path: cells that it passes, by master
proc path_cells {path_end} {
  set masters {}
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [point_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend masters [get_property [get_cells $name] ref_name]
  }
  return $masters
}

proc retime_session {} {
  set corner [setting TIMING_CORNER SS]
  set mode [setting SIGNOFF_MODE func]
  set ::env(SIGNOFF_MODE) $mode
  set work_dir [file dirname [setting RETIME_REPORT build/sg12/retime/tile.rpt]]
  file mkdir $work_dir
  report_open [setting RETIME_REPORT build/sg12/retime/tile_${mode}_$corner.rpt]
  if {[catch {
    set inputs [dict create tile_netlist [setting TILE_NETLIST ""] \
                  tile_spef [setting TILE_SPEF ""] tile_sdc [setting TILE_SDC ""]]
    read_design sdm_tile $inputs $corner [file join $work_dir liberty]
    read_constraints sdm_tile $inputs $work_dir
    foreach side {setup hold} {
      retime_side $side
    }
  } message]} {
    fail "session stopped: $message"
  }
  return [report_close]
}

# One side: every endpoint's worst path, gathered by class
proc retime_side {side} {
  section $side
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "$side: no timed endpoint"
  }
  set classes [dict create]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set class "[stage_of [point_name [get_property $path_end startpoint]]]>[stage_of [point_name [get_property $path_end endpoint]]]"
    if {![dict exists $classes $class]} {
      # Ends come sorted by slack, so the first is the worst
      dict set classes $class [list 0 0 0.0 $slack $path_end]
    }
    lassign [dict get $classes $class] count failing total worst first
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set classes $class [list $count $failing $total $worst $first]
  }
  figure ${side}_endpoints [llength $ends]
  out [format "%-20s %9s %8s %11s %11s %6s  %s" class endpoints failing "worst (ps)" "TNS (ps)" depth "worst path"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count failing total worst first
    set cells [path_cells $first]
    out [format "%-20s %9d %8d %11.2f %11.2f %6d  %s -> %s" $class $count $failing $worst $total \
           [llength $cells] [point_name [get_property $first startpoint]] [point_name [get_property $first endpoint]]]
    set mix [dict create]
    foreach cell $cells {
      regsub {_ASAP7_75t_} $cell "." cell
      dict incr mix $cell
    }
    out "    cells: [join [lmap {cell n} $mix {expr {"$n $cell"}}] {, }]"
  }
}

exit [expr {[retime_session] ? 0 : 1}]
