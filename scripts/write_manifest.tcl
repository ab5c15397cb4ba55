# -----------------------------------------------------------------------------
# write_manifest.tcl : file, SHA-256 and size of the hand-off folder
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/write_manifest.tcl FOLDER MANIFEST FILE...
# FILE names the hand-off's files, relative to FOLDER. The manifest lists
# each with its SHA-256 and size, under the commit and the time at which it
# was written. Exits 1 when a named file is missing or empty, or when the
# folder holds a file that is not named, so that nothing stale or foreign
# is handed over with the views.
# MANIFEST_MASK_SET, when set, names the release's mask set in a line of
# its own; set but empty, it fails. Without it the manifest is as before.

proc fail {message} {
  puts stderr "FAIL manifest: $message"
  exit 1
}

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Commit of the checkout, marked when its tracked files differ from it
proc commit_line {} {
  if {[catch {exec git rev-parse HEAD} commit]} {
    fail "no git commit: $commit"
  }
  set changes [exec git status --porcelain --untracked-files=no]
  if {$changes ne ""} {
    return "$commit, with uncommitted changes to tracked files"
  }
  return $commit
}

# Mask set, from MANIFEST_MASK_SET. ID[7:0] names the register-interface
# revision, not the masks, so a release that needs its masks named says so
# here. An empty value is refused rather than taken as absent, since it
# most likely comes from a make variable that was never filled in.
proc mask_set_line {} {
  global env
  if {![info exists env(MANIFEST_MASK_SET)]} {
    return ""
  }
  set mask_set [string trim $env(MANIFEST_MASK_SET)]
  if {$mask_set eq ""} {
    fail "MANIFEST_MASK_SET is set but empty; name the mask set or unset it"
  }
  if {[string first \n $mask_set] >= 0} {
    fail "MANIFEST_MASK_SET holds a line break"
  }
  return "# mask set $mask_set"
}

lassign $argv folder manifest
set mask_line [mask_set_line]
set names [lsort [lrange $argv 2 end]]
if {[llength $names] == 0} {
  fail "no file named"
}

# Named files
foreach name $names {
  set path [file join $folder $name]
  if {![file isfile $path]} {
    fail "no file $path"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
}

# Files in the folder that nothing names
set own [file tail $manifest]
foreach path [glob -nocomplain -directory $folder -types f *] {
  set name [file tail $path]
  if {$name ne $own && $name ni $names} {
    fail "$path is not part of the hand-off; remove it"
  }
}
foreach path [glob -nocomplain -directory $folder -types d *] {
  fail "$path is a folder; the hand-off holds files only"
}

# Listing
set lines {}
lappend lines "# Rigaudon-SDM hand-off views, written by scripts/write_manifest.tcl"
lappend lines "# commit  [commit_line]"
if {$mask_line ne ""} {
  lappend lines $mask_line
}
lappend lines "# written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]"
lappend lines [format "# %-30s %-64s %12s" file sha256 bytes]
set total 0
foreach name $names {
  set path [file join $folder $name]
  set size [file size $path]
  incr total $size
  lappend lines [format "%-32s %-64s %12d" $name [digest $path] $size]
}
lappend lines "# [llength $names] files, $total bytes"

set handle [open $manifest.part w]
puts $handle [join $lines \n]
close $handle
file rename -force $manifest.part $manifest
puts "manifest: [llength $names] files, $total bytes in $manifest"
