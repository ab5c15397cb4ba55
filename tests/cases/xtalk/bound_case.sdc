# bound_case.sdc : constraints of the crosstalk bound's cases (ps, fF)
# The sign-off helper gives the timing scripts the mean clock arrival.
if {![info exists ::env(SIGNOFF_HOME)] || ![file exists $::env(SIGNOFF_HOME)/sdc.tcl]} {
  error "bound_case.sdc: SIGNOFF_HOME is not set or holds no sdc.tcl"
}
source $::env(SIGNOFF_HOME)/sdc.tcl
create_clock -name clk_core -period 400 [get_ports clk_core]
create_clock -name clk_fab -period 500 [get_ports clk_fab]
set_clock_groups -asynchronous -group clk_core -group clk_fab
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_core -max 100 [get_ports d_in]
set_input_delay -clock clk_core -min 80 [get_ports d_in]
set_input_delay -clock clk_fab -max 100 [get_ports a_in]
set_input_delay -clock clk_fab -min 80 [get_ports a_in]
set_output_delay -clock clk_core -max 100 [get_ports q_out]
set_output_delay -clock clk_core -min -20 [get_ports q_out]
set_output_delay -clock clk_fab -max 100 [get_ports f_out]
set_output_delay -clock clk_fab -min -20 [get_ports f_out]
set_load 2 [all_outputs]
