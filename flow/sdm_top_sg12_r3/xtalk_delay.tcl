# -----------------------------------------------------------------------------
# xtalk_delay.tcl : sdm_top_sg12_r3 delay cells on crosstalk hold pins
# -----------------------------------------------------------------------------

# Pin name as a get_pins pattern, with the brackets of bus bits escaped
proc pin_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Delay cells before the data pins of a table written by
# scripts/r3/xtalk_delay_pins.py (pin, cells, cell, deficits, setup room).
# Each cell goes in front of its pin, at the pin's register, and a pin
# with two cells gets them in a chain. A pin that the netlist lacks stops
# the stage. Returns the count of cells added.
proc insert_xtalk_delay_cells {path} {
  if {![file exists $path]} {
    error "xtalk_delay: no table $path"
  }
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set lines [split [string trim [read_file_text $path]] "\n"]
  set added 0
  foreach line $lines {
    lassign [split $line "\t"] name cells cell
    if {[string match "#*" $name] || $name eq "pin" || $cells == 0} {
      continue
    }
    set pin [get_pins -quiet [pin_pattern $name]]
    if {[llength $pin] != 1} {
      error "xtalk_delay: no pin $name"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]

    # A spare flop is dont_touch so that no repair moves or resizes it;
    # only the net before its pin changes here, and the mark comes back.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set count 0} {$count < $cells} {incr count} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name xtalk_delay -net_name xtalk_delay_net
      incr added
    }
    $inst setDoNotTouch $kept
  }
  return $added
}
