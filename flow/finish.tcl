source flow/setup.tcl
set from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "4_2_eco"}]
set stage [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "5_final"}]
load_design $layout_dir/$from.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_scan_mode

# FINAL CHECKS
check_placement
check_antennas -report_file $layout_dir/reports/${stage}_antenna.rpt
drt::check_drc -output_file $layout_dir/reports/${stage}_drc.rpt
report_design_area

# FINAL DATABASE AND NETLISTS
# The DEF and the database are written before extraction, which drops the router's patches.
write_stage $stage
write_verilog $layout_dir/$stage.v
write_verilog -include_pwr_gnd $layout_dir/$stage.pg.v

# PARASITICS AND TIMING
extract_stage $stage
report_scenes
set scan_scenes [lmap corner $corners {string cat scan_ $corner}]
report_checks -path_delay max -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/${stage}_hold.rpt
report_checks -path_delay max -scenes $scan_scenes -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/${stage}_scan_setup.rpt
report_checks -path_delay min -scenes $scan_scenes -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/${stage}_scan_hold.rpt
write_sdc $layout_dir/${stage}_func.sdc
