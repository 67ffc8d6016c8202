source flow/setup.tcl
source flow/eco_sites.tcl
load_design $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set ::eco_touched {}
set ::eco_radius [expr {int($::env(ECO_PLACE_RADIUS) * 1000)}]
global_route -start_incremental

source flow/eco_patch.tcl
write_db $layout_dir/6_1_patch.odb
source flow/eco_spares.tcl
write_db $layout_dir/6_2_spares.odb
source flow/eco_route.tcl

write_stage 6_eco
report_design_area
