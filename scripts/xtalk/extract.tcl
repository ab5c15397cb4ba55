# -----------------------------------------------------------------------------
# extract.tcl : coupled RC extraction of one routed layout
# -----------------------------------------------------------------------------
# Usage (openroad, one session):
#   XTALK_LEFS="TECH.lef CELLS.lef ..." XTALK_DEF=LAYOUT.def XTALK_SPEF=OUT.spef \
#     openroad -no_init -no_splash -threads 4 -exit scripts/xtalk/extract.tcl
# Optional: XTALK_RULES (default the kit's rcx_patterns.rules) and
# XTALK_SETRC (default the kit's setRC.tcl, read for the cut resistances).
# XTALK_COUPLING_THRESHOLD (fF) sets the level below which a coupling is
# written as ground; unset, the extractor's default of 0.1 fF holds, as at
# sign-off.
# Exits 1 on a missing input, a cut layer without a resistance, an
# extraction error or an empty SPEF.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$what $path is missing or empty"
  }
}

# -----------------------------------------------------------------------------
# Cut resistances
# -----------------------------------------------------------------------------

# The kit's setRC.tcl gives one resistance per cut in kilo-ohm
# (set_layer_rc -via V1 -resistance 1.72E-02). The technology LEF gives
# none, so every cut would extract as 0 ohm without these.
proc cut_resistances {path} {
  need_file $path "cut resistance file"
  set ohms [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      if {![string is double -strict $kohm]} {
        close $handle
        error "$path: resistance of $layer not understood: $kohm"
      }
      # Rounded to the file's own precision, so that 1.18E-02 gives 11.8 ohm
      dict set ohms $layer [expr {double([format %.6g [expr {$kohm * 1000.0}]])}]
    }
  }
  close $handle
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $layer]} {
      error "$path gives no resistance for $layer"
    }
  }

  # setRC.tcl stops at V8. V9 takes V8's value, as sign-off's extraction
  # does (6.3 ohm). V0 lies below every routing layer and is 0 ohm there too.
  if {![dict exists $ohms V9]} {
    puts "XTALK: V9 is not in $path; it takes V8's [dict get $ohms V8] ohm"
    dict set ohms V9 [dict get $ohms V8]
  }
  if {![dict exists $ohms V0]} {
    dict set ohms V0 0.0
  }
  return $ohms
}

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

set started [clock milliseconds]
if {[catch {
  set lefs   [setting XTALK_LEFS ""]
  set def    [setting XTALK_DEF ""]
  set spef   [setting XTALK_SPEF ""]
  set rules  [setting XTALK_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
  set setrc  [setting XTALK_SETRC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  if {$lefs eq "" || $def eq "" || $spef eq ""} {
    error "XTALK_LEFS, XTALK_DEF and XTALK_SPEF must all be set"
  }
  foreach lef $lefs {
    need_file $lef LEF
  }
  need_file $def DEF
  need_file $rules "extraction rules"
  set ohms [cut_resistances $setrc]

  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if {[llength [$block getNets]] == 0} {
    error "$def holds no net"
  }

  # Every cut layer of the technology must get a value from the table above
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {![dict exists $ohms $name]} {
      error "cut layer $name has no resistance"
    }
    $layer setResistance [dict get $ohms $name]
    puts "XTALK: cut $name [dict get $ohms $name] ohm"
  }

  define_process_corner -ext_model_index 0 X
  set options [list -ext_model_file $rules]
  set threshold [setting XTALK_COUPLING_THRESHOLD ""]
  if {$threshold ne ""} {
    if {![string is double -strict $threshold] || $threshold < 0} {
      error "XTALK_COUPLING_THRESHOLD $threshold is not a capacitance in fF"
    }
    lappend options -coupling_threshold $threshold
  }
  extract_parasitics {*}$options
  file mkdir [file dirname $spef]
  write_spef $spef
  need_file $spef SPEF
  puts "XTALK: [llength [$block getNets]] nets of [$block getName] extracted to $spef"
} message]} {
  puts "XTALK FAIL: $message"
  exit 1
}
puts "XTALK: done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
