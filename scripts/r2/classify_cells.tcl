# -----------------------------------------------------------------------------
# classify_cells.tcl : cells added by the layout, by stage, cause and net class
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with
# CLASSIFY_DIR (a top level's build folder: stage checkpoints and
# synth/sdm_top.v), CLASSIFY_FINAL (the final database to classify) and
# CLASSIFY_OUT (the folder for the tables) in the environment. Optional:
# CLASSIFY_SYNTH (the synthesised netlist), CLASSIFY_TILE_LEF (the tile's
# abstract, for reading that netlist), CLASSIFY_STAGES (checkpoint names in
# flow order).
#
# Writes added_cells.tsv (every cell of the final database that the
# synthesised netlist lacks, taps, fill and decaps aside), cells_all.tsv
# (every instance with its origin, for the power tables) and summary.txt.
# Exits with an error naming the cells when an added cell has no stage,
# no cause or no net class, and when a register, macro pin or port that
# the walks reach has no class.

set classify_script [info script]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "classify: $name is not set"
  }
  return $default
}

# Names without the escapes that the database keeps before brackets, as
# the power table and the reports print them
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# -----------------------------------------------------------------------------
# Child session: instance names and masters of one database or netlist
# -----------------------------------------------------------------------------
# The tool holds one design a session, so each stage checkpoint and the
# synthesised netlist are read by a session of their own, which writes
# lines "NAME<tab>MASTER" and ends.
proc dump_instances {} {
  set kind [setting CLASSIFY_DUMP_KIND]
  set path [setting CLASSIFY_DUMP_PATH]
  set out  [setting CLASSIFY_DUMP_OUT]
  if {$kind eq "db"} {
    read_db $path
  } else {
    # The netlist needs the cells', the SRAM's and the tile's abstracts.
    set ::kit_corners {ss}
    uplevel #0 source flow/common/kit.tcl
    read_lef $::kit_dir/lef/fakeregfile_128x64.lef
    read_lef [setting CLASSIFY_TILE_LEF build/sdm_tile_sg12/views/sdm_tile.lef]
    read_verilog $path
    link_design [setting CLASSIFY_TOP sdm_top]
  }
  set handle [open $out.part w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
    incr count
  }
  close $handle
  file rename -force $out.part $out
  puts "classify: $count instances of $path"
}

if {[info exists ::env(CLASSIFY_DUMP_KIND)]} {
  dump_instances
  exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set level_dir  [setting CLASSIFY_DIR]
set final_db   [setting CLASSIFY_FINAL]
set out_dir    [setting CLASSIFY_OUT]
set synth_file [setting CLASSIFY_SYNTH $level_dir/synth/sdm_top.v]

# Checkpoints in flow order and the stage each one ends. The tree stage's
# own hold repair runs inside cts, so its cells count as the tree's.
set stage_labels {
  floorplan floorplan
  power     power
  pins      pins
  place     place
  cts       tree
  grt       {global route}
  drt       {detailed route}
  finish    finish
}
set checkpoints [setting CLASSIFY_STAGES [dict keys $stage_labels]]

file mkdir $out_dir $out_dir/dumps
foreach path [concat [list $final_db $synth_file] \
                [lmap name $checkpoints {string cat $level_dir/$name.odb}]] {
  if {![file exists $path]} {
    error "classify: no $path"
  }
}

# Runs a child session and reads its list: returns a dict name -> master
proc read_instances {kind path tag} {
  global classify_script out_dir
  set out $out_dir/dumps/$tag.tsv
  set ::env(CLASSIFY_DUMP_KIND) $kind
  set ::env(CLASSIFY_DUMP_PATH) $path
  set ::env(CLASSIFY_DUMP_OUT)  $out
  file delete -force $out
  set failed [catch {exec [info nameofexecutable] -threads 1 -no_splash -exit $classify_script \
    > $out.log 2>@1} message]
  unset ::env(CLASSIFY_DUMP_KIND) ::env(CLASSIFY_DUMP_PATH) ::env(CLASSIFY_DUMP_OUT)
  if {$failed || ![file exists $out]} {
    error "classify: no instance list of $path ($out.log): $message"
  }
  set masters [dict create]
  set handle [open $out]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master
    dict set masters $name $master
  }
  close $handle
  return $masters
}

set synth [read_instances netlist $synth_file synth]
set stage_masters [dict create]
foreach name $checkpoints {
  dict set stage_masters $name [read_instances db $level_dir/$name.odb $name]
}
puts "classify: synthesised netlist [dict size $synth] instances, [llength $checkpoints] checkpoints"

read_db $final_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Kinds of instance
# -----------------------------------------------------------------------------
# Taps and end caps, fill and decaps stand outside the counts. Tiles and
# SRAMs are macros. A register is a sequential master; clock gates are
# sequential too and kept apart by name.
proc physical_kind {master} {
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {[string match FILLER* $name]} {
    return fill
  }
  return ""
}

proc cell_kind {master} {
  set name [$master getName]
  set physical [physical_kind $master]
  if {$physical ne ""} {
    return $physical
  }
  if {$name eq "sdm_tile"} {
    return tile
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return {clock gate}
  }
  if {[$master isSequential]} {
    return register
  }
  if {[string match TIE* $name]} {
    return tie
  }
  return logic
}

# Value of a key, or a default where the dict lacks it
proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Kind of net that a cell drives: clock, signal or open. The power table
# charges a net's switching power to its driver, so this tells clock wires
# from signal wires.
proc output_net_kind {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock
    }
    return signal
  }
  return open
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Cause from the name
# -----------------------------------------------------------------------------
# The flow names its own cells (spare groups, port buffers, clock delay
# buffers of the boundary edits); the tree builder and the repairs name
# theirs by purpose. The delay cells that release 1.5's top adds against
# the crosstalk hold bound are named xtalk_delay (cause crosstalk). Spare
# groups come first, since their ties are tie
# masters too. Tie copies that the repair makes for crowded tie nets take
# the name of a load with a count (load_slew22691_26380 is a tie), so any
# other tie master decides before the name.
set cause_rules {
  port_buffer*     {port buffer}
  clkdelay_*       clock
  clkbuf_*         clock
  clkload*         clock
  hold[0-9]*       hold
  load_slew[0-9]*  slew
  max_cap[0-9]*    capacitance
  fanout[0-9]*     fanout
  max_length[0-9]* {wire length}
  wire[0-9]*       {wire length}
  rebuffer[0-9]*   setup
  split[0-9]*      setup
  clone[0-9]*      setup
  gate_clone*      setup
  remap[0-9]*      setup
  xtalk_delay*     crosstalk
}

proc cell_cause {name master} {
  global cause_rules
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  foreach {pattern cause} $cause_rules {
    if {[string match $pattern $name]} {
      return $cause
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Classes of registers, ports and macro pins
# -----------------------------------------------------------------------------
# A register's class is the data path it belongs to, read from its unit
# and register name (Rigaudon-SDM specification, sections 4.1, 4.3 and
# 4.4): sym_in lands on R1 in the
# west band and R2 beside each tile; decisions return by R11 and R12; LLRs
# go to the buffer by L1 and L2 and the SRAM write side, and leave by the
# read registers and the east output registers; the format path is the
# AHB-Lite slave, the snapshot, the broadcaster and each lane's cfg port.
# The feeders' and returns' units hold two paths each, so the register
# name decides. A spare flop carries no data path: its data pin is tied
# and its output only feeds the scan chain, so it counts with the ties.
# First match wins.
set register_rules {
  spare_*                          ties
  u_tx_stage_a.*                   pass-through
  u_tx_stage_b.*                   pass-through
  u_west.g_lane*.r1_*              {symbol feeders}
  u_west.g_lane*.u_r1_gate.*       {symbol feeders}
  u_west.r1_*                      {symbol feeders}
  u_west.g_lane*.r12_*             {decision return}
  u_west.g_lane*.u_r12_gate.*      {decision return}
  u_west.dec_vld*                  {decision return}
  u_lane*.u_feed.r2_*              {symbol feeders}
  u_lane*.u_feed.u_r2_gate.*       {symbol feeders}
  u_lane*.u_feed.cfg_*             {format path and broadcaster}
  u_lane*.u_feed.u_cfg_gate.*      {format path and broadcaster}
  u_lane*.u_return.r11_*           {decision return}
  u_lane*.u_return.u_r11_gate.*    {decision return}
  u_lane*.u_return.l1_*            {LLR write}
  u_lane*.u_return.u_l1_gate.*     {LLR write}
  u_llr_buffer.g_l2*               {LLR write}
  u_llr_buffer.u_llr_ram*.u_write_gate.* {LLR write}
  u_llr_buffer.u_frame.write_*     {LLR write}
  u_llr_buffer.u_frame.frame_*     {LLR write}
  u_llr_buffer.u_frame.fill_half*  {LLR write}
  u_llr_buffer.u_frame.side_*      {LLR write}
  u_llr_buffer.u_llr_ram*.u_read_gate.* {LLR read and output}
  u_llr_buffer.u_frame.read_*      {LLR read and output}
  u_llr_buffer.u_frame.launch_*    {LLR read and output}
  u_llr_buffer.u_frame.u_read_gate.* {LLR read and output}
  u_llr_buffer.g_read_register*    {LLR read and output}
  u_llr_buffer.read_*              {LLR read and output}
  u_llr_out.*                      {LLR read and output}
  u_format.*                       {format path and broadcaster}
  u_broadcast.*                    {format path and broadcaster}
  u_reset.*                        reset
}

proc register_class {name} {
  global register_rules
  set plain [plain_name $name]
  foreach {pattern class} $register_rules {
    if {[string match $pattern $plain]} {
      return $class
    }
  }
  return ""
}

# Ports by the specification's groups. test_mode only bypasses the reset
# synchronisers for test, so it counts with scan.
set port_rules {
  sym_*     {symbol feeders}
  dec_*     {decision return}
  llr_*     {LLR read and output}
  tx_in*    pass-through
  tx_out*   pass-through
  h*        {format path and broadcaster}
  scan_*    scan
  test_mode scan
  rst_n     reset
  clk_*     clock
}

proc port_class {name} {
  global port_rules
  foreach {pattern class} $port_rules {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return ""
}

# Input port groups of the hold-cell count. Clock ports are left out: the
# tree hangs from them, and no hold cell does.
proc input_port_group {name} {
  if {[string match clk_* $name]} {
    return ""
  }
  if {[string match tx_in* $name]} {
    return tx_in
  }
  if {[string match sym_* $name]} {
    return sym_*
  }
  if {[string match h* $name]} {
    return h*
  }
  return others
}

# Tile pins (Rigaudon-SDM specification, section 3.1) and SRAM pins, by
# write and read side
set tile_pin_rules {
  clk_core  clock
  rst_n     reset
  scan_*    scan
  sym_*     {symbol feeders}
  cfg_*     {format path and broadcaster}
  dec_*     {decision return}
  llr_*     {LLR write}
}
set sram_pin_rules {
  wclk      clock
  rclk      clock
  w*        {LLR write}
  r*        {LLR read and output}
}

proc rule_class {rules name} {
  foreach {pattern class} $rules {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return ""
}

# Anchors end the walks through logic: registers, clock gates, macros and
# tie cells. Every other cell, synthesised or added, is passed through.
proc is_anchor {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]}]
}

# Class of an anchor's pin. A register's scan pins belong to scan and its
# clock pin to the clock, whatever its path; asynchronous set and reset
# pins (reset synchronisers) to reset. A clock gate's enable is its
# unit's, its output the clock.
set unclassed [dict create]
proc pin_class {iterm} {
  global tile_pin_rules sram_pin_rules unclassed
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master getName] eq "sdm_tile"} {
    set class [rule_class $tile_pin_rules $pin]
  } elseif {[$master isBlock]} {
    set class [rule_class $sram_pin_rules $pin]
  } elseif {[string match TIE* [$master getName]]} {
    set class ties
  } elseif {$pin in {CLK GCLK}} {
    set class clock
  } elseif {$pin in {SI SE}} {
    set class scan
  } elseif {$pin in {RESETN SETN}} {
    set class reset
  } else {
    set class [register_class [$inst getName]]
  }
  if {$class eq ""} {
    dict set unclassed "[plain_name [$inst getName]]/$pin" 1
    set class unclassed
  }
  return $class
}

# -----------------------------------------------------------------------------
# Walks through logic
# -----------------------------------------------------------------------------
# forward: classes of the anchor pins and output ports that a cell's
# outputs reach through logic alone; backward: classes of the anchor
# outputs and input ports that reach its inputs. Port tokens ride along:
# @in:GROUP for an input port, @out for an output port. Both are memoised
# per instance; a loop through logic, if any, reads as empty.
array set forward_memo {}
array set backward_memo {}

proc forward_set {inst} {
  global forward_memo
  set key [$inst getName]
  if {[info exists forward_memo($key)]} {
    return $forward_memo($key)
  }
  set forward_memo($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[is_anchor $other]} {
        lappend found [pin_class $load]
      } else {
        lappend found {*}[forward_set $other]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [port_class_checked [$bterm getName]] @out
      }
    }
  }
  set forward_memo($key) [lsort -unique $found]
  return $forward_memo($key)
}

proc backward_set {inst} {
  global backward_memo
  set key [$inst getName]
  if {[info exists backward_memo($key)]} {
    return $backward_memo($key)
  }
  set backward_memo($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        lappend found [port_class_checked $port]
        set group [input_port_group $port]
        if {$group ne ""} {
          lappend found @in:$group
        }
      }
    }
    foreach other_iterm [$net getITerms] {
      if {![$other_iterm isOutputSignal]} {
        continue
      }
      set other [$other_iterm getInst]
      if {[is_anchor $other]} {
        lappend found [pin_class $other_iterm]
      } else {
        lappend found {*}[backward_set $other]
      }
    }
  }
  set backward_memo($key) [lsort -unique $found]
  return $backward_memo($key)
}

proc port_class_checked {name} {
  global unclassed
  set class [port_class $name]
  if {$class eq ""} {
    dict set unclassed $name 1
    return unclassed
  }
  return $class
}

proc classes_only {tokens} {
  return [lsearch -all -inline -not -glob $tokens @*]
}

proc subset_of {tokens allowed} {
  if {[llength $tokens] == 0} {
    return 0
  }
  foreach token $tokens {
    if {$token ni $allowed} {
      return 0
    }
  }
  return 1
}

set functional_classes {pass-through {symbol feeders} {decision return} {LLR write} \
  {LLR read and output} {format path and broadcaster}}

proc functional_only {classes} {
  global functional_classes
  set found {}
  foreach class $classes {
    if {$class in $functional_classes} {
      lappend found $class
    }
  }
  return $found
}

# Load pins of each class that a cell's outputs reach, for cells that
# serve loads of more than one functional class
proc forward_counts {inst} {
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[is_anchor $other]} {
        dict incr counts [pin_class $load]
      } else {
        foreach class [classes_only [forward_set $other]] {
          dict incr counts $class
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr counts [port_class [$bterm getName]]
      }
    }
  }
  return $counts
}

# Net class of an added cell
# 1. A clock cell is clock.
# 2. A register that the flow added (a spare flop) takes its register's
#    class; its clock pin does not make it a clock cell.
# 3. Any other cell on a clock net is clock.
# 4. Ties: a tie cell, whatever it drives.
# 5. What the cell drives, where that is scan, reset or clock pins alone:
#    a buffer that serves only the next flop's scan input is on the chain.
# 6. Where it is driven from, where that is ties, reset or scan alone: the
#    reset distribution fans out into every unit's reset gates, and an
#    unused spare gate hangs on its tie.
# 7. The data path it drives; where it drives several, the one with most
#    load pins, since the repair placed the cell for its loads.
# 8. The data path it is driven from, for a cell that drives no data path.
# Returns {class reason}, class empty when none applies.
proc net_class {inst cause} {
  set master [$inst getMaster]
  if {$cause eq "clock"} {
    return {clock {clock cell}}
  }
  if {[$master isSequential]} {
    set class [register_class [$inst getName]]
    return [list $class "register"]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return {clock {on a clock net}}
    }
  }
  if {[string match TIE* [$master getName]]} {
    return {ties {tie cell}}
  }
  set ahead  [classes_only [forward_set $inst]]
  set behind [classes_only [backward_set $inst]]
  foreach class {scan reset clock} {
    if {[subset_of $ahead [list $class]]} {
      return [list $class "drives $class pins only"]
    }
  }
  foreach class {ties reset scan} {
    if {[subset_of $behind [list $class]]} {
      return [list $class "driven from $class only"]
    }
  }
  set data_ahead [functional_only $ahead]
  if {[llength $data_ahead] == 1} {
    return [list [lindex $data_ahead 0] "drives [lindex $data_ahead 0]"]
  }
  if {[llength $data_ahead] > 1} {
    set counts [forward_counts $inst]
    set best ""
    set best_count -1
    foreach class $data_ahead {
      set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
      if {$count > $best_count} {
        set best $class
        set best_count $count
      }
    }
    return [list $best "drives [join $data_ahead {, }]; most load pins"]
  }
  set data_behind [functional_only $behind]
  if {[llength $data_behind] == 1} {
    return [list [lindex $data_behind 0] "driven from [lindex $data_behind 0]"]
  }
  return [list "" "drives {$ahead}, driven from {$behind}"]
}

# Input port group of a cell between an input port and its first register,
# or "" for any other cell. A cell reached from ports of two groups counts
# with the first of tx_in, sym_*, h*, others.
proc port_side {inst} {
  set groups {}
  foreach token [backward_set $inst] {
    if {[string match @in:* $token]} {
      lappend groups [string range $token 4 end]
    }
  }
  foreach group {tx_in sym_* h* others} {
    if {$group in $groups} {
      return $group
    }
  }
  return ""
}

proc reaches_output_port {inst} {
  return [expr {"@out" in [forward_set $inst]}]
}

# -----------------------------------------------------------------------------
# Stage of each added cell
# -----------------------------------------------------------------------------
# The stage is that of the first checkpoint that holds the cell. A hold
# cell whose master changed between the global route and the detailed
# route checkpoints is one that the hold trim resized; it counts in the
# trim, and first_seen keeps the stage that added it. Later master changes
# are listed as checkpoint:old>new.
proc stage_history {name final_master} {
  global checkpoints stage_masters
  set first ""
  set changes {}
  set previous ""
  foreach checkpoint $checkpoints {
    set masters [dict get $stage_masters $checkpoint]
    if {![dict exists $masters $name]} {
      if {$first ne ""} {
        lappend changes "$checkpoint:removed"
      }
      continue
    }
    set master [dict get $masters $name]
    if {$first eq ""} {
      set first $checkpoint
    } elseif {$master ne $previous} {
      lappend changes "$checkpoint:$previous>$master"
    }
    set previous $master
  }
  if {$first ne "" && $previous ne $final_master} {
    lappend changes "final:$previous>$final_master"
  }
  return [list $first $changes]
}

proc stage_of {first changes cause} {
  global stage_labels
  if {$first eq ""} {
    return ""
  }
  if {$cause eq "hold"} {
    foreach change $changes {
      if {[string match drt:* $change] && ![string match *removed $change]} {
        return trim
      }
    }
  }
  return [dict_value $stage_labels $first $first]
}

# -----------------------------------------------------------------------------
# Every instance of the final database
# -----------------------------------------------------------------------------
set added {}
set physical_counts [dict create]
set physical_area   [dict create]
set failures {}
set all_rows {}
set final_names [dict create]

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set kind   [cell_kind $master]
  set area   [area_um2 $master]
  dict set final_names $name [$master getName]
  if {$kind in {tap fill decap}} {
    dict incr physical_counts $kind
    dict set physical_area $kind [expr {[dict_value $physical_area $kind 0.0] + $area}]
    lappend all_rows [list [plain_name $name] [$master getName] $area physical $kind [output_net_kind $inst]]
    continue
  }
  if {$kind in {tile sram}} {
    lappend all_rows [list [plain_name $name] [$master getName] $area macro $kind [output_net_kind $inst]]
    continue
  }
  if {[dict exists $synth $name]} {
    lappend all_rows [list [plain_name $name] [$master getName] $area synthesised $kind [output_net_kind $inst]]
    continue
  }
  lappend added $inst
}

# Added cells
set added_rows {}
foreach inst $added {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cause  [cell_cause $name $master]
  lassign [stage_history $name [$master getName]] first changes
  set stage  [stage_of $first $changes $cause]
  lassign [net_class $inst $cause] class reason
  set side [port_side $inst]
  if {$side eq "" && [reaches_output_port $inst]} {
    set side output
  }
  set first_label [expr {$first eq "" ? "" : [dict_value $stage_labels $first $first]}]
  set row [list [plain_name $name] [$master getName] [format %.4f [area_um2 $master]] \
    $stage $first_label [join $changes ,] $cause $class [expr {$side eq "" ? "-" : $side}] $reason]
  lappend added_rows $row
  lappend all_rows [list [plain_name $name] [$master getName] [area_um2 $master] added [cell_kind $master] \
    [output_net_kind $inst]]
  set missing {}
  if {$stage eq ""} {
    lappend missing stage
  }
  if {$cause eq ""} {
    lappend missing cause
  }
  if {$class eq ""} {
    lappend missing class
  }
  if {[llength $missing] > 0} {
    lappend failures "[plain_name $name] ([$master getName]): no [join $missing {, }]; $reason"
  }
}

# -----------------------------------------------------------------------------
# Synthesised cells resized or removed
# -----------------------------------------------------------------------------
# The floorplan makes every flop but the synchronisers' its scan twin
# (DFFHQN to SDFH), the flow's own swap; other master changes are resizes
# and threshold swaps by the repairs, counted at each checkpoint where the
# master changed.
proc base_cell {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master "" base
  return $base
}

set removed {}
set scan_swaps 0
set resized 0
set vt_only 0
set resize_stages [dict create]
set resize_kinds [dict create]
dict for {name synth_master} $synth {
  if {$synth_master in {sdm_tile fakeregfile_128x64}} {
    continue
  }
  if {![dict exists $final_names $name]} {
    lassign [stage_history $name ""] first changes
    set gone final
    foreach change $changes {
      if {[string match *:removed $change]} {
        set gone [lindex [split $change :] 0]
        break
      }
    }
    if {$first eq ""} {
      set gone [lindex $checkpoints 0]
    }
    lappend removed [list [plain_name $name] $synth_master [dict_value $stage_labels $gone $gone]]
    continue
  }
  set final_master [dict get $final_names $name]
  if {$final_master eq $synth_master} {
    continue
  }
  if {[string match DFFHQN* $synth_master] && [string match SDFH* $final_master]} {
    incr scan_swaps
    continue
  }
  incr resized
  dict incr resize_kinds [cell_kind [[ord::get_db] findMaster $final_master]]
  if {[base_cell $synth_master] eq [base_cell $final_master]} {
    incr vt_only
  }
  lassign [stage_history $name $final_master] first changes
  foreach change $changes {
    set checkpoint [lindex [split $change :] 0]
    if {$checkpoint ne "floorplan"} {
      dict incr resize_stages $checkpoint
    }
  }
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
proc write_rows {path header rows} {
  set handle [open $path w]
  puts $handle "# generated by scripts/r2/classify_cells.tcl; do not edit"
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

write_rows $out_dir/added_cells.tsv \
  {instance master area_um2 stage first_seen changes cause net_class port_side reason} \
  [lsort -index 0 $added_rows]
write_rows $out_dir/cells_all.tsv {instance master area_um2 origin kind output_net} \
  [lsort -index 0 [lmap row $all_rows {lreplace $row 2 2 [format %.4f [lindex $row 2]]}]]

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
set stage_order {floorplan power pins place tree {global route} {detailed route} trim finish}
set cause_order {slew capacitance fanout {wire length} setup hold {port buffer} tie spare clock crosstalk}
set class_order {{symbol feeders} {decision return} {LLR write} {LLR read and output} \
  pass-through {format path and broadcaster} scan clock reset ties}

# Count and area of added rows by two columns: returns dict {a b} -> {n area}
proc cross_table {rows column_a column_b} {
  set table [dict create]
  foreach row $rows {
    set key [list [lindex $row $column_a] [lindex $row $column_b]]
    lassign [dict_value $table $key {0 0.0}] count area
    dict set table $key [list [incr count] [expr {$area + [lindex $row 2]}]]
  }
  return $table
}

# One table: rows by the first column, a column for each value of the
# second that occurs, counts and, below them, areas in um2
proc format_cross {title table row_values column_values row_width} {
  set used_columns {}
  foreach column $column_values {
    foreach key [dict keys $table] {
      if {[lindex $key 1] eq $column} {
        lappend used_columns $column
        break
      }
    }
  }
  set used_rows {}
  foreach row $row_values {
    foreach key [dict keys $table] {
      if {[lindex $key 0] eq $row} {
        lappend used_rows $row
        break
      }
    }
  }
  set widths [lmap column $used_columns {expr {max(8, [string length $column])}}]
  set lines [list $title ""]
  foreach measure {count area} index {0 1} unit {cells um2} {
    set header [format "%-${row_width}s" "$measure ($unit)"]
    foreach column $used_columns width $widths {
      append header [format " %*s" $width $column]
    }
    append header [format " %9s" total]
    lappend lines $header
    set column_totals [dict create]
    foreach row $used_rows {
      set line [format "%-${row_width}s" $row]
      set row_total 0.0
      foreach column $used_columns width $widths {
        set value [lindex [dict_value $table [list $row $column] {0 0.0}] $index]
        set row_total [expr {$row_total + $value}]
        dict set column_totals $column [expr {[dict_value $column_totals $column 0.0] + $value}]
        append line [format_value $value $index $width]
      }
      append line [format_value $row_total $index 9]
      lappend lines $line
    }
    set line [format "%-${row_width}s" total]
    set grand 0.0
    foreach column $used_columns width $widths {
      set value [dict get $column_totals $column]
      set grand [expr {$grand + $value}]
      append line [format_value $value $index $width]
    }
    append line [format_value $grand $index 9]
    lappend lines $line ""
  }
  return $lines
}

proc format_value {value index width} {
  if {$index == 0} {
    return [format " %*d" $width [expr {round($value)}]]
  }
  return [format " %*.2f" $width $value]
}

set summary {}
lappend summary "Cells added by the layout" \
  "level folder: $level_dir" \
  "final database: $final_db" \
  "synthesised netlist: $synth_file" \
  "checkpoints: [join [lmap name $checkpoints {string cat $level_dir/$name.odb}] {, }]" \
  "generated by scripts/r2/classify_cells.tcl" ""

# Totals
set final_cells 0
set final_area 0.0
set synth_cells 0
foreach row $all_rows {
  lassign $row name master area origin kind
  if {$origin in {synthesised added}} {
    incr final_cells
    set final_area [expr {$final_area + $area}]
  }
}
dict for {name master} $synth {
  if {$master ni {sdm_tile fakeregfile_128x64}} {
    incr synth_cells
  }
}
set added_area 0.0
foreach row $added_rows {
  set added_area [expr {$added_area + [lindex $row 2]}]
}
lappend summary "Totals (standard cells; tiles, SRAMs, taps, fill and decaps aside)" "" \
  [format "%-44s %8d" "synthesised netlist" $synth_cells] \
  [format "%-44s %8d %10.2f um2" "final database" $final_cells $final_area] \
  [format "%-44s %8d %10.2f um2" "added by the layout" [llength $added_rows] $added_area] \
  [format "%-44s %8d" "synthesised, removed" [llength $removed]] \
  [format "%-44s %8d" "synthesised, scan twin (floorplan)" $scan_swaps] \
  [format "%-44s %8d" "synthesised, resized (of which Vt only: $vt_only)" $resized]
set stage_text {}
foreach checkpoint $checkpoints {
  if {[dict exists $resize_stages $checkpoint]} {
    lappend stage_text "[dict_value $stage_labels $checkpoint $checkpoint] [dict get $resize_stages $checkpoint]"
  }
}
lappend summary "  resizes by stage (a cell counts in each stage that changed it): [join $stage_text {, }]"
set kind_text {}
dict for {kind count} $resize_kinds {
  lappend kind_text "$kind $count"
}
lappend summary "  resized cells by kind: [join $kind_text {, }]"
dict for {kind count} $physical_counts {
  lappend summary [format "%-44s %8d %10.2f um2" "$kind (not counted above)" $count [dict get $physical_area $kind]]
}
lappend summary ""

lappend summary {*}[format_cross "Added cells, stage x cause" \
  [cross_table $added_rows 3 6] $stage_order $cause_order 16]
lappend summary {*}[format_cross "Added cells, net class x cause" \
  [cross_table $added_rows 7 6] $class_order $cause_order 30]

# Hold cells by their place on the paths
set hold_rows [lsearch -all -inline -index 6 $added_rows hold]
lappend summary {*}[format_cross "Hold cells, input port group (or output, or - for register to register) x stage" \
  [cross_table $hold_rows 8 3] {tx_in sym_* h* others output -} $stage_order 16]
set port_hold_rows {}
foreach row $hold_rows {
  if {[lindex $row 8] ni {- output}} {
    lappend port_hold_rows [lreplace $row 1 1 [string map {_ASAP7_75t_ _} [lindex $row 1]]]
  }
}
lappend summary {*}[format_cross "Hold cells behind input ports, input port group x master" \
  [cross_table $port_hold_rows 8 1] {tx_in sym_* h* others} \
  [lsort -unique [lmap row $port_hold_rows {lindex $row 1}]] 16]

set behind 0
set behind_area 0.0
foreach row $hold_rows {
  if {[lindex $row 8] ni {- output}} {
    incr behind
    set behind_area [expr {$behind_area + [lindex $row 2]}]
  }
}
lappend summary [format "Hold cells behind input ports: %d cells, %.2f um2 (base figure of the target 'at most half')" \
  $behind $behind_area] ""

# Crosstalk delay cells are hold cells for the crosstalk bound: those
# behind input ports are counted beside the flow's own, and the two added
# together are the figure held against a target on hold cells behind ports.
set xtalk_rows [lsearch -all -inline -index 6 $added_rows crosstalk]
if {[llength $xtalk_rows] > 0} {
  set xtalk_behind 0
  set xtalk_area 0.0
  foreach row $xtalk_rows {
    if {[lindex $row 8] ni {- output}} {
      incr xtalk_behind
      set xtalk_area [expr {$xtalk_area + [lindex $row 2]}]
    }
  }
  lappend summary [format "Crosstalk delay cells: %d, of which %d behind input ports (%.2f um2)" \
    [llength $xtalk_rows] $xtalk_behind $xtalk_area]
  lappend summary [format "Hold and crosstalk delay cells behind input ports: %d cells, %.2f um2" \
    [expr {$behind + $xtalk_behind}] [expr {$behind_area + $xtalk_area}]] ""
}

lappend summary "Synthesised cells removed (name, master, stage whose checkpoint no longer holds it)"
foreach row [lsort -index 0 $removed] {
  lappend summary "  [join $row {  }]"
}
lappend summary ""

if {[dict size $unclassed] > 0} {
  lappend summary "Pins and ports without a class: [join [lrange [dict keys $unclassed] 0 19] {, }]"
}
if {[llength $failures] > 0} {
  lappend summary "Added cells without a stage, cause or class: [llength $failures]"
  foreach failure $failures {
    lappend summary "  $failure"
  }
}

set handle [open $out_dir/summary.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

if {[dict size $unclassed] > 0 || [llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "classify: [llength $failures] added cells unplaced, [dict size $unclassed] pins or ports without a class"
}
puts "classify: [llength $added_rows] added cells classified"
