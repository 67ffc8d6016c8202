set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set sdc_file [lindex $argv 2]
set build [lindex $argv 3]
set macros [lindex $argv 4]
set defines [lindex $argv 5]
set sources [lrange $argv 6 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# LIBRARIES
# The standard cells come first and set the units; the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Pads would otherwise serve as buffers. Clock gates and the clock mux are placed in the RTL,
# the layout swaps in the scan flops and keeps the delay cells for hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# REGISTERS
# Constant and equal registers stay, with their own polarity, so that the netlist pairs with
# the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The counting build keeps each unit's borders, which costs a few percent of cells.
if {$build eq "units"} {
  set_keep_hierarchy {
    spi_slave regfile adc_capture crossing_detector dpll pulse_timer line_timer
    matched_filter classifier pixel_accumulator readout mbist
  }
}
foreach define $defines {
  read_rtl -define $define
}
read_rtl -top stanwood {*}$sources
read_sdc $sdc_file

# A clock gate whose enable is constant would otherwise go.
set_dont_touch [get_cells -hierarchical {*u_cell *u_clear_cell}]

if {$build eq "units"} {
  synthesize
  report_cell_usage > $out_dir/cells.rpt
  exit 0
}

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/stanwood.v
