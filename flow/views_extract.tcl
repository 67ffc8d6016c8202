set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set layout_dir $::env(LAYOUT_DIR)

set_thread_count $::env(LAYOUT_THREADS)

# ROUTED CHIP
# Read from the DEF with the kit's LEF, as sign-off reads it. The database holds the via
# resistance of the platform's wire estimates (2 ohm a cut), a tenth of the LEF's. No Liberty
# is read, so the bond pads stay on their nets without charging them.
read_lef $platform_dir/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
  read_lef $platform_dir/lef/$lef
}
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $layout_dir/$::env(FINAL_STAGE).def

# PARASITICS
# The kit has one set of rules, at nominal. The corners scale this one extraction later.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_NOMINAL_SPEF)
