# -----------------------------------------------------------------------------
# spares_used_case.tcl : a final DEF with one spare gate wired in
# -----------------------------------------------------------------------------
# Run from the repository root by the place-and-route tool, with
# CASE_LEVEL (the top's flow folder), CASE_DEF (a final DEF), CASE_PLAN
# (its spare plan) and CASE_DIR (the output folder) in the environment.
# Writes CASE_DIR/used.def and CASE_DIR/used.txt, the used list of the
# spare check. The first BUFx2 spare of the first group is put in front of
# one load of a net that a cell of the group's unit drives: its input
# leaves the tie for that net, and the load moves to a new net on its
# output. Only the connectivity changes; no wire is drawn.

set level $::env(CASE_LEVEL)
set stage spares_used_case
set kit_corners {ss}
source flow/common/stage.tcl
source flow/$level/macros.tcl

read_kit
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $tile_lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# The first group and its first BUFx2 gate, from the plan
set group ""
set unit ""
set spare ""
set spare_master ""
set handle [open $::env(CASE_PLAN)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "group" && $group eq ""} {
    lassign $fields kind group unit
  } elseif {[lindex $fields 0] eq "gate" && [lindex $fields 3] eq $group &&
            $spare eq "" && [string match BUFx2* [lindex $fields 2]]} {
    lassign $fields kind spare spare_master
  }
}
close $handle
if {$spare eq ""} {
  error "spares_used_case: no BUFx2 gate in the first group of $::env(CASE_PLAN)"
}
set gate [$block findInst $spare]

# A signal net driven by a cell of the unit, with at least two cell loads
set target "NULL"
foreach inst [$block getInsts] {
  if {![string match "$unit.*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[llength $loads] >= 2} {
      set target $net
      set moved_load [lindex $loads 0]
      break
    }
  }
  if {$target ne "NULL"} {
    break
  }
}
if {$target eq "NULL"} {
  error "spares_used_case: no net of $unit with two loads"
}

# Input off the tie, onto the net; one load onto a new net on the output
set output_net [odb::dbNet_create $block spares_used_case_net]
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $target
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $output_net
  }
}
set load_pin "[[$moved_load getInst] getName]/[[$moved_load getMTerm] getName]"
$moved_load disconnect
$moved_load connect $output_net

file mkdir $::env(CASE_DIR)
write_def $::env(CASE_DIR)/used.def
set handle [open $::env(CASE_DIR)/used.txt w]
puts $handle "# Used spare gates of used.def, written by tests/spares_used_case.tcl"
puts $handle "used $spare $spare_master $group"
close $handle
puts "spares_used_case: $spare between [$target getName] and $load_pin, in $::env(CASE_DIR)/used.def"
