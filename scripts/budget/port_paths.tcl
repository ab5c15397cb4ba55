# port_paths.tcl : delays of the tile's port paths at one corner (sta)
# Usage: CORNER=SS|FF ROUTES=long|short sta -no_splash -exit port_paths.tcl
set corner $::env(CORNER)
set routes $::env(ROUTES)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_verilog port_paths.v
link_design port_paths
create_clock -name clk -period 925.926 [get_ports clk]
set_input_transition 30 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d_in d_out}]
set_output_delay 0 -clock clk [get_ports {q_in q_out}]

# Long routes
if {$routes eq "long"} {
  read_spef port_paths.spef
  puts "== $corner, 120 um routes"
  report_checks -path_delay max -through [get_pins tile_in/A] -fields {input_pin slew cap} -digits 1
  report_checks -path_delay max -to [get_pins r11/D] -fields {input_pin slew cap} -digits 1
  report_checks -path_delay min -to [get_pins r11/D] -fields {input_pin slew cap} -digits 1
  exit
}

# Short routes and the 10 fF load of the tile's constraints
set_load 1.0 [get_nets {route_in route_out}]
puts "== $corner, 1 fF routes"
report_checks -path_delay min -through [get_pins r2/QN] -fields {input_pin slew cap} -digits 1
report_checks -path_delay min -to [get_pins r11/D] -fields {input_pin slew cap} -digits 1
set_load 10.0 [get_nets route_out]
puts "== $corner, tile port buffer at 10 fF"
report_checks -path_delay max -through [get_pins tile_out/Y] -fields {input_pin slew cap} -digits 1
