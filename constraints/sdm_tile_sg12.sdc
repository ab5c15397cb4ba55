# -----------------------------------------------------------------------------
# sdm_tile_sg12.sdc : sdm_tile_sg12 timing constraints, functional and shift
# -----------------------------------------------------------------------------
# Times in ps, capacitance in fF. The 1.2 GHz speed grade: clk_core at
# 833.333 ps; every other constraint is release 1.1's (constraints/sdm_tile.sdc).

# Mode
# SIGNOFF_MODE is func or shift at sign-off. The flow leaves it unset, so
# scan_en stays free and shift paths get hold repair at functional periods.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {flow func shift}} {
  error "sdm_tile_sg12.sdc: unknown mode $sdc_mode"
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set core_period 833.333
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold   8 [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode holds scan shift off, as the tester does
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds every scan flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Timing views are written without the clock port's driver, which would
# otherwise enter every arc of the view (set SDC_FOR_VIEWS=1 there).
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk_core]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port budgets on clk_core
# -----------------------------------------------------------------------------
# Counted from the mean clock arrival at the tile's registers. The
# functional budgets follow from the top floorplan (R2 and R11 registers in
# the channels beside the tile), as "Port budgets", section 4, derives.
# They are outside paths of the same registers, routes and skew at 1.2 GHz,
# and the derivation holds no term of the period, so they are unchanged.
# The sign-off install comes from make (SIGNOFF_HOME), so that no
# absolute path stands here.
if {![info exists ::env(SIGNOFF_HOME)] || $::env(SIGNOFF_HOME) eq ""} {
  error "sdm_tile_sg12.sdc: SIGNOFF_HOME is not set; run through make, or set it to the sign-off install folder"
}
if {![file exists $::env(SIGNOFF_HOME)/sdc.tcl]} {
  error "sdm_tile_sg12.sdc: no sdc.tcl in SIGNOFF_HOME ($::env(SIGNOFF_HOME))"
}
source $::env(SIGNOFF_HOME)/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Budgets
if {$sdc_mode eq "shift"} {
  set input_late    2000
  set input_early      0
  set output_late   2000
  set output_early     0
} else {
  set input_late     180
  set input_early     -5
  set output_late    110
  set output_early   -45
}

# Scan ports take a fifth of the period in every mode, the share that the
# shift budget of 2 ns gives at the 10 ns shift clock.
set scan_late [expr {0.2 * $core_period}]

# Data inputs from R2
set data_inputs [get_ports {sym_in* sym_vld cfg_we cfg_addr* cfg_wdata* cfg_apply rst_n}]
set_input_delay  {*}$core_outside -max $input_late   $data_inputs
set_input_delay  {*}$core_outside -min $input_early  $data_inputs

# Results to R11
set data_outputs [get_ports {dec_out* dec_vld llr_out* llr_vld}]
set_output_delay {*}$core_outside -max $output_late  $data_outputs
set_output_delay {*}$core_outside -min $output_early $data_outputs

# Scan
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay  {*}$core_outside -max $scan_late    $scan_inputs
set_input_delay  {*}$core_outside -min 0             $scan_inputs
set_output_delay {*}$core_outside -max $scan_late    [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0             [get_ports scan_out*]
