# -----------------------------------------------------------------------------
# plan.tcl : ECO 2 plan on release 1.2's final layout, before the edit
# -----------------------------------------------------------------------------
# Reads release 1.2's final DEF and writes the plan that run record 027
# gives: the fan-in cones of the changed registers and of hrdata[1:0], the
# released nets that the patch reuses, the spare gates with their sites,
# the nets that the patch cuts and joins, the estimated length of each new
# net, and the slack of each changed path at SS (setup) and FF (hold), all
# on placement estimates of the wires, before and after the edit. Nothing
# is written back: the edit is the ECO stage's.

set level sdm_top_sg12_eco2
set stage plan
set kit_corners {ss ff}
set clock_tree_built 1
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/sdm_top_sg12/macros.tcl
source flow/sdm_top_sg12/reports.tcl
source flow/sdm_top_sg12_eco2/patch.tcl
source flow/sdm_top_sg12_eco2/paths.tcl

read_kit
read_macro_views
read_def $start_def
read_top_constraints
set_wire_models
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc site_um {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "%8.3f %7.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Fan-in cones
# -----------------------------------------------------------------------------
# From a pin's net back through logic, to registers and ports, up to a
# depth of cone_depth gates. Each line: depth, net, driver, master, site.
set cone_depth 6
proc write_cone {out net depth seen} {
  global cone_depth
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set indent [string repeat "  " $depth]
  if {$driver eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    puts $out [format "%s%-20s <- port %s" $indent [$net getName] $ports]
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  puts $out [format "%s%-20s <- %s %s at %s" $indent [$net getName] [$inst getName] $master [site_um $inst]]
  if {$depth >= $cone_depth || [dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential]} {
    return
  }
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      write_cone $out [$iterm getNet] [expr {$depth + 1}] $seen
    }
  }
}

set out [open $report_dir/plan_cones.rpt w]
puts $out "# Fan-in cones in release 1.2's final netlist, $cone_depth gates deep at most;"
puts $out "# sites are lower left corners in um"
foreach {title pin} {
  "hreadyout D"         {u_format.u_ahb_regs.hreadyout$_SDFF_PP1_ D}
  "hresp D"             {u_format.u_ahb_regs.hresp$_SDFF_PP0_ D}
  "data_phase_valid D"  {u_format.u_ahb_regs.data_phase_valid$_SDFFE_PP0P_ D}
  "hrdata[0] driver"    {port_buffer17620 A}
  "hrdata[1] driver"    {port_buffer17622 A}
} {
  lassign $pin inst_name pin_name
  set iterm [iterm_named [inst_named $inst_name] $pin_name]
  puts $out "\n## $title ($inst_name/$pin_name)"
  write_cone $out [$iterm getNet] 0 [dict create]
}
close $out

# -----------------------------------------------------------------------------
# Patch: spares with their sites, reused nets
# -----------------------------------------------------------------------------
set statements [read_patch $patch_file]
set faults [check_patch_start $statements]
if {$faults > 0} {
  error "plan: $faults faults in the patch against the start"
}
set out [open $report_dir/plan_patch.rpt w]
puts $out [format "# %-6s %-16s %-22s %8s %7s  %s" group instance master x_um y_um pins]
set used_groups [dict create]
foreach statement $statements {
  if {[lindex $statement 0] ne "spare"} {
    continue
  }
  lassign $statement kind group name master pins
  dict incr used_groups $group
  set pairs [lmap {pin net} $pins {string cat $pin = $net}]
  puts $out [format "%-8s %-16s %-22s %s  %s" $group $name $master [site_um [inst_named $name]] $pairs]
}
puts $out ""
dict for {group count} $used_groups {
  puts $out "# group $group: $count of 10 gates used"
}
puts $out ""
puts $out "# Released nets that the patch reads: name, driver, site, wire layers"
set reused {}
foreach statement $statements {
  if {[lindex $statement 0] eq "spare"} {
    foreach {pin net} [lindex $statement 4] {
      if {![patch_net_is_new $net] && $net ni $reused} {
        lappend reused $net
      }
    }
  }
}
foreach name $reused {
  set net [$block findNet $name]
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] at [site_um [$iterm getInst]]"
    }
  }
  puts $out [format "%-16s %-60s %s" $name $driver [join [wire_layers $net] ,]]
}
close $out

# -----------------------------------------------------------------------------
# Slack of release 1.2 on its extracted wires, then before and after the
# edit on placement estimates
# -----------------------------------------------------------------------------
foreach corner $kit_corners {
  read_spef -corner $corner build/sdm_top_sg12/final/sdm_top.spef
}
report_eco_paths $report_dir/plan_paths_released.rpt $report_dir/plan_paths_released_full.rpt
estimate_parasitics -placement
report_eco_paths $report_dir/plan_paths_before.rpt $report_dir/plan_paths_before_full.rpt

set touched [apply_patch $statements]
estimate_parasitics -placement
report_eco_paths $report_dir/plan_paths_after.rpt $report_dir/plan_paths_after_full.rpt

# Nets cut, joined and new, with the half perimeter of their pins after the
# edit as the estimate of their length, and their driver
set out [open $report_dir/plan_nets.rpt w]
puts $out [format "# %-22s %-6s %8s %-22s %s" net kind hpwl_um driver "pins after the edit"]
set long 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set hpwl [net_hpwl_um $net]
  set driver [net_driver_master $net]
  puts $out [format "%-24s %-6s %8.2f %-22s %s" $name [dict get $touched $name] $hpwl $driver [net_pin_set $net]]
  if {[patch_net_is_new $name] && $hpwl > 0.8 * $eco_long_net_um && $driver ni $eco_strong_drivers} {
    puts "plan: FAIL $name spans [format %.1f $hpwl] um and is driven by $driver"
    incr long
  }
}
puts $out ""
puts $out "# [dict size $touched] nets: [llength [dict keys [dict filter $touched value new]]] new,\
  [llength [dict keys [dict filter $touched value joined]]] joined, [llength [dict keys [dict filter $touched value cut]]] cut"
close $out
puts [read_file $report_dir/plan_nets.rpt]
if {$long > 0} {
  error "plan: $long long new nets without a strong driver"
}
