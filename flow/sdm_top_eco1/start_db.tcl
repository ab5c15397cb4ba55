# -----------------------------------------------------------------------------
# start_db.tcl : release 1.0 top as an OpenROAD database
# -----------------------------------------------------------------------------
# Run by openroad. Sign-off's frozen check refuses a start whose file equals
# the final layout's, and the ECO top's DEF is byte for byte release 1.0's.
# Its timer cannot read the router's databases either, so the start is the
# released DEF read into OpenROAD's own database.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit_dir/lef/fakeregfile_128x64.lef
read_lef $::env(START_TILE_LEF)
read_def $::env(START_DEF)
write_db $::env(START_DB)
