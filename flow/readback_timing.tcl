set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set kit_io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set views_dir $::env(READBACK_VIEWS)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
# The views that the sign-off configuration names for each corner: the platform's cells, the
# kit's pads and the kit's SRAMs.
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_io/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_io/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
  read_lef $platform_dir/lef/$lef
}
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $views_dir/stanwood.v
link_design stanwood

# CONSTRAINTS
# The trees are built, so the constraints take their branch for propagated clocks. Derates
# need on-chip variation, and the asynchronous and clock-gating checks are on, as at sign-off.
set ::clock_tree_built 1
read_sdc $views_dir/stanwood_$mode.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(READBACK_SPEF)

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set out [open $::env(READBACK_OUT) w]
puts $out [format "slack %s %s setup %.4f hold %.4f spef %s" $mode $corner $setup $hold $::env(READBACK_SPEF)]
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4
