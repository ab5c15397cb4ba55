# -----------------------------------------------------------------------------
# annotation.tcl : timing's reading of a merged top's SPEF
# -----------------------------------------------------------------------------
# Usage (sta, one session):
#   XTALK_TOP_NETLIST=TOP.v XTALK_TILE_NETLIST=TILE.v XTALK_SPEF=MERGED.spef \
#     sta -no_init -no_splash -threads 4 -exit scripts/xtalk/annotation.tcl
# Reads the kit's SS Liberty, the top and tile netlists linked as sdm_top
# and the merged SPEF as one file at the top. Exits 1 when a SPEF line
# names a net or pin that the netlists lack, or when a driver with a load
# has no parasitics or parasitics on part of its net only.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no file $path"
  }
}

# Text that a command prints, kept for the checks below
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  return $text
}

set started [clock milliseconds]
if {[catch {
  set top_netlist  [setting XTALK_TOP_NETLIST]
  set tile_netlist [setting XTALK_TILE_NETLIST]
  set spef         [setting XTALK_SPEF]
  foreach path [list $top_netlist $tile_netlist $spef] {
    need_file $path
  }

  # Liberty: every flavour's SS cells, then the SRAM
  set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libraries {}
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain [file join $kit asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
      if {[llength $found] != 1} {
        error "no single $group $flavour SS library in $kit"
      }
      lappend libraries [lindex $found 0]
    }
  }
  lappend libraries [file join $kit fakeregfile_128x64.lib]
  foreach path $libraries {
    need_file $path
    read_liberty $path
  }

  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {![link_design sdm_top]} {
    error "link of sdm_top failed"
  }
  set tiles [get_cells -quiet -filter "ref_name == sdm_tile" *]
  puts "XTALK: [llength $tiles] sdm_tile instances, [sta::network_leaf_instance_count] leaf instances"
  if {[llength $tiles] == 0} {
    error "the top netlist holds no sdm_tile instance"
  }

  # A SPEF name that timing cannot find is a warning; each one fails
  set text [captured [list read_spef $spef]]
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  foreach line [lrange $warnings 0 9] {
    puts "XTALK:   $line"
  }
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading $spef"
  }

  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood"
  }

  # The report lists unannotated drivers with one leading space, then the
  # partially annotated ones, each followed by its unreached loads.
  set unannotated_part [lindex [split [string map [list "Found $partial partially" \x01] $text] \x01] 0]
  set drivers [lsearch -all -inline -regexp [split $unannotated_part \n] {^ \S}]
  if {[llength $drivers] != $unannotated} {
    error "annotation report lists [llength $drivers] of $unannotated unannotated drivers"
  }

  # A driver whose net has no other pin carries no wire, so the extraction
  # writes nothing for it; it is counted apart from loaded drivers.
  set loaded {}
  set dangling 0
  foreach line $drivers {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
    set net ""
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {$port ne ""} {
      # A port's net carries the port's name
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    # A pin with no net (a spare gate's open output) gives the handle NULL
    set others 0
    if {$net ne "" && $net ne "NULL"} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]]
                        + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others > 0} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  foreach line [lrange [lsearch -all -inline -regexp [split $text \n] {^  \S}] 0 19] {
    puts "XTALK:   load not reached: [string trim $line]"
  }
  puts "XTALK: unannotated drivers $unannotated, of which loaded [llength $loaded], without load $dangling"
  puts "XTALK: partially annotated drivers $partial"
  foreach name [lrange $loaded 0 19] {
    puts "XTALK:   unannotated, loaded: $name"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    error "[llength $loaded] loaded drivers without parasitics, $partial partially annotated"
  }
} message]} {
  puts "XTALK FAIL: $message"
  exit 1
}
puts "XTALK PASS: every loaded driver annotated from $spef ([expr {([clock milliseconds] - $started) / 1000.0}] s)"
