# -----------------------------------------------------------------------------
# check_abstract.tcl : LEF abstract against the drop-in reference
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/check_abstract.tcl REFERENCE CANDIDATE
# A drop-in level hands over the reference's abstract byte for byte, so
# that a chip floorplan built on it takes the new level unchanged. The
# verdict is that byte comparison. Each file is also read by macro, pin,
# obstruction and the lines outside them, so that a refusal names what
# moved. Exits 1 on any difference, and when either file is missing, empty
# or holds no macro with pins.

proc fail_now {message} {
  puts "FAIL abstract: $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path]} {
    fail_now "no file $path"
  }
  if {[file size $path] == 0} {
    fail_now "$path is empty"
  }
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  return $text
}

# -----------------------------------------------------------------------------
# Parts of a LEF file
# -----------------------------------------------------------------------------
# A dict: key -> lines. Keys are "outside" (every line outside a macro),
# "macro NAME" (the macro's own statements, SIZE and CLASS among them),
# "pin NAME/PIN" and "obs NAME". A file whose macro or pin does not end is
# refused, since its parts could not be compared.

proc lef_parts {path text} {
  set parts [dict create]
  set macro ""
  set block ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]

    # Outside a macro
    if {$macro eq ""} {
      if {$first eq "MACRO" && [llength $words] == 2} {
        set macro [lindex $words 1]
        dict lappend parts "macro $macro" $line
      } else {
        dict lappend parts outside $line
      }
      continue
    }

    # Inside a pin or the obstructions
    if {$block ne ""} {
      dict lappend parts $block $line
      if {$first eq "END" && [llength $words] == 1 && [string match "obs *" $block]} {
        set block ""
      } elseif {$first eq "END" && "pin $macro/[lindex $words 1]" eq $block} {
        set block ""
      }
      continue
    }

    # A macro's own statements
    if {$first eq "PIN" && [llength $words] == 2} {
      set block "pin $macro/[lindex $words 1]"
      if {[dict exists $parts $block]} {
        fail_now "$path line $number: pin [lindex $words 1] of $macro appears twice"
      }
      dict lappend parts $block $line
    } elseif {$first eq "OBS"} {
      set block "obs $macro"
      dict lappend parts $block $line
    } elseif {$first eq "END" && [lindex $words 1] eq $macro} {
      dict lappend parts "macro $macro" $line
      set macro ""
    } else {
      dict lappend parts "macro $macro" $line
    }
  }
  if {$block ne ""} {
    fail_now "$path: [lindex $block 0] [lindex $block 1] does not end"
  }
  if {$macro ne ""} {
    fail_now "$path: macro $macro does not end"
  }
  if {[llength [dict keys $parts "macro *"]] == 0} {
    fail_now "$path holds no MACRO"
  }
  foreach key [dict keys $parts "macro *"] {
    if {[llength [dict keys $parts "pin [lindex $key 1]/*"]] == 0} {
      fail_now "$path: macro [lindex $key 1] has no PIN"
    }
  }
  return $parts
}

# First line that differs between two lists of lines, as "line N: A | B"
proc first_difference {reference candidate} {
  set count [expr {max([llength $reference], [llength $candidate])}]
  for {set index 0} {$index < $count} {incr index} {
    set left [string trim [lindex $reference $index]]
    set right [string trim [lindex $candidate $index]]
    if {$left ne $right || $index >= [llength $reference] || $index >= [llength $candidate]} {
      return "line [expr {$index + 1}] of the part: '$left' against '$right'"
    }
  }
  return "same lines, different bytes"
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/check_abstract.tcl REFERENCE CANDIDATE"
  exit 2
}
lassign $argv reference_path candidate_path
set reference_text [read_text $reference_path]
set candidate_text [read_text $candidate_path]
set reference [lef_parts $reference_path $reference_text]
set candidate [lef_parts $candidate_path $candidate_text]

# Parts of either file, each named once with its difference
set differences {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]] {
  if {![dict exists $candidate $key]} {
    lappend differences "$key: missing from $candidate_path"
  } elseif {![dict exists $reference $key]} {
    lappend differences "$key: not in $reference_path"
  } elseif {[dict get $reference $key] ne [dict get $candidate $key]} {
    lappend differences "$key: [first_difference [dict get $reference $key] [dict get $candidate $key]]"
  }
}

set pins [llength [dict keys $reference "pin *"]]
set equal [expr {$reference_text eq $candidate_text}]
puts "reference    $reference_path, [string length $reference_text] bytes, $pins pins"
puts "candidate    $candidate_path, [string length $candidate_text] bytes, [llength [dict keys $candidate "pin *"]] pins"
foreach difference [lrange $differences 0 19] {
  puts "DIFF $difference"
}
if {[llength $differences] > 20} {
  puts "DIFF and [expr {[llength $differences] - 20}] more parts"
}

# The bytes decide; the parts only name what differs
if {$equal} {
  puts "PASS abstract: $candidate_path equals $reference_path byte for byte ($pins pins)"
  exit 0
}
if {[llength $differences] == 0} {
  puts "DIFF the files differ in line endings or trailing bytes only"
}
puts "FAIL abstract: $candidate_path differs from $reference_path in [llength $differences] part[expr {[llength $differences] == 1 ? "" : "s"}]"
exit 1
