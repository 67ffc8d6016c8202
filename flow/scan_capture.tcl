set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set kit_io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set views_dir $::env(CAPTURE_VIEWS)
set corner $::env(CAPTURE_CORNER)

# LIBRARIES
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_io/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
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
# The scan mode's own constraints, on the hand-off SPEF, with the checks that sign-off turns on.
set ::clock_tree_built 1
read_sdc $views_dir/stanwood_scan.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $views_dir/stanwood_$corner.spef

# CAPTURE AND SHIFT
# scan_en is free in the scan mode's constraints. A capture pulse uses the paths into the flops'
# D pins and the clock gates' enables with scan_en low, and the shift those into the SCD pins with
# scan_en high. The SCD checks do not depend on SCE in the Liberty, so the endpoints tell them apart.
set report [open $::env(CAPTURE_OUT) w]
puts $report "corner\tpaths\tcheck\tslack_ns\tstartpoint\tendpoint"
set data_pins {}
set scan_pins {}
foreach pin [all_registers -data_pins] {
  switch -glob [get_full_name $pin] {
    */D { lappend data_pins $pin }
    */SCD { lappend scan_pins $pin }
  }
}
set groups [list capture 0 [concat $data_pins [get_pins */GATE]] shift 1 $scan_pins]
foreach {name enable endpoints} $groups {
  set_case_analysis $enable [get_ports scan_en]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report "$corner\t$name\t$check\t$slack\t$start\t$end"
  }
  puts $report "$corner\t$name\tendpoints\t[llength $endpoints]\t\t"
  unset_case_analysis [get_ports scan_en]
}

# UNTIMED ENDPOINTS
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
puts $report "$corner\tall\tunconstrained\t[llength [split [string trim $unconstrained] \n]]\t\t[string trim $unconstrained]"
close $report
