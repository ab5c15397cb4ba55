# -----------------------------------------------------------------------------
# sdm_top_sg12.sdc : sdm_top_sg12 timing constraints, functional and shift
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF. The 1.2 GHz speed grade: clk_core and the
# crossing bound at 833.333 ps; port budgets, clk_fab and the shift mode are
# release 1.1's (constraints/sdm_top.sdc), as the requirements give them.

# Mode
# SIGNOFF_MODE is func or shift at sign-off. The flow leaves it unset, so
# scan_en and test_mode stay free and shift paths get hold repair at
# functional periods.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {flow func shift}} {
  error "sdm_top_sg12.sdc: unknown mode $sdc_mode"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set core_period  833.333
set fab_period  2500.0
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set fab_period  10000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_fab}]

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode holds scan shift off, as the tester does
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode releases reset through the synchronisers
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Test mode hands the reset pin straight to both domains
  set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Timing views are written without the clock ports' driver, which would
# otherwise enter every arc of the view (set SDC_FOR_VIEWS=1 there).
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_fab}]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% at every corner.
set sram [get_lib_cells */fakeregfile_128x64]
if {[llength $sram] == 0} {
  error "sdm_top_sg12.sdc: no fakeregfile_128x64 view is loaded"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Counted from the mean clock arrival at the registers of each clock.
# The sign-off install comes from make (SIGNOFF_HOME), so that no
# absolute path stands here.
if {![info exists ::env(SIGNOFF_HOME)] || $::env(SIGNOFF_HOME) eq ""} {
  error "sdm_top_sg12.sdc: SIGNOFF_HOME is not set; run through make, or set it to the sign-off install folder"
}
if {![file exists $::env(SIGNOFF_HOME)/sdc.tcl]} {
  error "sdm_top_sg12.sdc: no sdc.tcl in SIGNOFF_HOME ($::env(SIGNOFF_HOME))"
}
source $::env(SIGNOFF_HOME)/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

# Budgets of the specification, shift mode 2 ns on every port
if {$sdc_mode eq "shift"} {
  set symbol_in      2000
  set decision_out   2000
  set llr_out        2000
  set transmit_in    2000
  set transmit_out   2000
  set ahb_in         2000
  set ahb_out        2000
} else {
  set symbol_in       420
  set decision_out    460
  set llr_out         370
  set transmit_in     500
  set transmit_out    500
  set ahb_in         1250
  set ahb_out        1250
}

# Scan and test controls take a fifth of the period in every mode, the
# share that the shift budget of 2 ns gives at the 10 ns shift clock.
set core_scan [expr {0.2 * $core_period}]
set fab_scan  [expr {0.2 * $fab_period}]

# Scan chains by domain: bits 0 to 38 on clk_core, bit 39 on clk_fab
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend core_scan_in  {*}[get_ports "scan_in\[$bit\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$bit\]"]
}
set fab_scan_in  [get_ports {scan_in[39]}]
set fab_scan_out [get_ports {scan_out[39]}]

# -----------------------------------------------------------------------------
# clk_core interfaces
# -----------------------------------------------------------------------------
# Equalizer symbols, west edge
set symbol_ports [get_ports {sym_in* sym_vld sym_sof}]
set_input_delay  {*}$core_outside -max $symbol_in    $symbol_ports
set_input_delay  {*}$core_outside -min 0             $symbol_ports

# Decisions to carrier recovery, west edge
set decision_ports [get_ports {dec_out* dec_vld}]
set_output_delay {*}$core_outside -max $decision_out $decision_ports
set_output_delay {*}$core_outside -min 0             $decision_ports

# LLRs to the FEC decoder, east edge
set llr_ports [get_ports {llr_out* llr_vld llr_sof}]
set_output_delay {*}$core_outside -max $llr_out      $llr_ports
set_output_delay {*}$core_outside -min 0             $llr_ports

# Pass-through bus, north in, south out
set_input_delay  {*}$core_outside -max $transmit_in  [get_ports tx_in*]
set_input_delay  {*}$core_outside -min 0             [get_ports tx_in*]
set_output_delay {*}$core_outside -max $transmit_out [get_ports tx_out*]
set_output_delay {*}$core_outside -min 0             [get_ports tx_out*]

# Scan chains of the tiles and the top's core chains
set_input_delay  {*}$core_outside -max $core_scan    $core_scan_in
set_input_delay  {*}$core_outside -min 0             $core_scan_in
set_output_delay {*}$core_outside -max $core_scan    $core_scan_out
set_output_delay {*}$core_outside -min 0             $core_scan_out

# Scan enable and test mode reach both domains but count on clk_core
# alone; their paths into clk_fab are bounded with the crossings below.
set test_ports [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $core_scan    $test_ports
set_input_delay  {*}$core_outside -min 0             $test_ports

# -----------------------------------------------------------------------------
# clk_fab interfaces
# -----------------------------------------------------------------------------
# AHB-Lite slave
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fab_outside -max $ahb_in        $ahb_inputs
set_input_delay  {*}$fab_outside -min 0              $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_out       $ahb_outputs
set_output_delay {*}$fab_outside -min 0              $ahb_outputs

# Scan chain of the fabric domain
set_input_delay  {*}$fab_outside -max $fab_scan      $fab_scan_in
set_input_delay  {*}$fab_outside -min 0              $fab_scan_in
set_output_delay {*}$fab_outside -max $fab_scan      $fab_scan_out
set_output_delay {*}$fab_outside -min 0              $fab_scan_out

# -----------------------------------------------------------------------------
# Asynchronous paths
# -----------------------------------------------------------------------------
# One core period bounds every crossing, so that synchroniser inputs and
# the qualified format snapshot settle well within the two cycles that
# their handshakes allow.
set crossing_bound 833.333

# Format request and clear toggles, and the 363 format bits that the
# snapshot samples once the synchronised request has seen them held
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold does not apply between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Snapshot, done and core-status toggles, and the frame error level
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold does not apply between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# The flow leaves scan_en and test_mode free, but neither switches at the
# functional period: func holds both at 0 and shift times them at 10 ns.
# Every path from them takes the shift mode's 2 ns in place of the
# functional budget and the crossing bound; hold stays timed. Sign-off's
# modes hold both by case analysis, so this bound is the flow's alone.
if {$sdc_mode eq "flow"} {
  set_max_delay -ignore_clock_latency 2000 -from [get_ports {scan_en test_mode}]
}

# rst_n asserts asynchronously and is released through the synchronisers.
# In test mode the pin reaches every fabric register through the bypass, as
# an input of the shift mode, so it takes that mode's 2 ns.
set reset_bound 2000
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# Removal does not apply to a reset released by its synchroniser
set_false_path -hold -from [get_ports rst_n]
