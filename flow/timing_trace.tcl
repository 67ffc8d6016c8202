source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set ::clock_tree_built 1

# One mode and one corner a session, read as sign-off reads them.
set mode $::env(TRACE_MODE)
read_sdc [expr {$mode eq "scan" ? $::env(SCAN_SDC) : $::env(FUNC_SDC)}]
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_REPORT_SPEF)
set corner [lindex $corners 0]
set report_file $::env(LAYOUT_REPORT_FILE)

set report [open $report_file w]
puts $report "Timing trace, $mode mode, $corner corner, parasitics [file tail $::env(LAYOUT_REPORT_SPEF)]."
puts $report [format "worst setup %.3f ns, worst hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $report ""

# CLOCK ARRIVALS
# Rising and falling arrival at each clock pin asked for, and at the clock pad's bond pin, from
# which the project's clock report counts.
set clock_pad [pad_of [ord::get_db_block] adc_clk]
set pad_pin [get_pins [$clock_pad getName]/pad]
set pins [concat [list [get_full_name $pad_pin]] [split [expr {[info exists ::env(TRACE_PINS)] ? $::env(TRACE_PINS) : ""}]]]
puts $report [format "%-64s %10s %10s" pin "rise ns" "fall ns"]
foreach name $pins {
  if {$name eq ""} {
    continue
  }
  set pin [get_pins $name]
  puts $report [format "%-64s %10.4f %10.4f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}
puts $report ""
close $report

foreach name [split [expr {[info exists ::env(TRACE_PINS)] ? $::env(TRACE_PINS) : ""}]] {
  if {$name eq ""} {
    continue
  }
  set data_pin [regsub {/(CLK|GATE_N)$} $name /D]
  report_checks -path_delay max -to [get_pins $data_pin] -format full_clock_expanded >> $report_file
}

# WORST HOLD PATHS
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
puts [read [open $report_file]]
