# -----------------------------------------------------------------------------
# kit.tcl : ASAP7 technology, cells and corner libraries
# -----------------------------------------------------------------------------
# Reads the kit from $FLOW_HOME in place. The caller sets kit_corners (a list
# of ss, tt and ff) before sourcing; the first corner is the one that timing
# reports and repairs use when only one is loaded. A level with macros or
# hardened blocks also sets kit_extra_lefs (a list) and kit_extra_libs (a
# dict from corner to a list of Liberty files).

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_vts     {L SL}

if {![info exists kit_corners]} {
  set kit_corners {ss}
}
if {![info exists kit_extra_lefs]} {
  set kit_extra_lefs {}
}
if {![info exists kit_extra_libs]} {
  set kit_extra_libs {}
}

# Technology and cells
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $kit_vts {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $kit_extra_lefs {
  read_lef $lef
}

# Corner libraries
# Liberty file names spell the flavour as LVT or SLVT and the corner in capitals.
proc kit_liberty_files {corner} {
  global kit_lib_dir kit_vts kit_extra_libs
  set files {}
  foreach vt $kit_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern "asap7sc7p5t_${group}_${vt}VT_[string toupper $corner]_nldm_*.lib*"
      set found [lsort [glob -nocomplain -directory $kit_lib_dir $pattern]]
      if {[llength $found] != 1} {
        error "kit: expected one Liberty file for $pattern, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  if {[dict exists $kit_extra_libs $corner]} {
    lappend files {*}[dict get $kit_extra_libs $corner]
  }
  return $files
}

if {[llength $kit_corners] == 1} {
  foreach file [kit_liberty_files [lindex $kit_corners 0]] {
    read_liberty $file
  }
} else {
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Kit messages
# STA-1212 is a known timing group on an output port in the SIMPLE library.
suppress_message STA 1212
