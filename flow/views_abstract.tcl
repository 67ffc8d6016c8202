source flow/setup.tcl
load_design $layout_dir/$::env(FINAL_STAGE).odb

# ABSTRACT AND NETLISTS
set views_dir $layout_dir/views
write_abstract_lef $views_dir/stanwood.lef
write_verilog $views_dir/stanwood.v
write_verilog -include_pwr_gnd $views_dir/stanwood.pg.v
