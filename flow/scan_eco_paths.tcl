source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set ::clock_tree_built 1

# NEW SCAN PATHS
# The worst setup and hold slack of each path that the scan ECO makes or changes, one mode at one
# corner, read as sign-off reads them. The same points are read on the database before the ECO.
set mode $::env(REPORT_MODE)
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} elseif {$mode eq "scan"} {
  read_sdc $::env(SCAN_SDC)
} else {
  error "REPORT_MODE is $mode, not func or scan"
}
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_REPORT_SPEF)
if {[llength $corners] != 1} {
  error "LAYOUT_CORNERS must name one corner, not $corners"
}
set corner [lindex $corners 0]
file delete -force $::env(LAYOUT_REPORT_FILE)

set points [dict create]
set input [open $::env(SCAN_ECO_POINTS)]
foreach line [split [read $input] \n] {
  if {[llength $line] == 2} {
    dict set points {*}$line
  }
}
close $input
foreach key {register multiplexer next} {
  if {![dict exists $points $key]} {
    error "$::env(SCAN_ECO_POINTS) names no $key"
  }
}
set register [dict get $points register]
set mux [dict get $points multiplexer]
set next [dict get $points next]

proc worst {delay arguments} {
  set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

set rows {}
lappend rows [list "$register/D" all [list -to [get_pins $register/D]]]
set mux_net [get_nets -quiet -of_objects [get_pins $mux/X]]
if {$mux_net ni {"" NULL} && [get_full_name $mux_net] eq [get_full_name [get_nets -of_objects [get_pins $register/D]]]} {
  foreach pin {A0 A1 S} {
    lappend rows [list "$register/D" "$mux/$pin" [list -through [get_pins $mux/$pin] -to [get_pins $register/D]]]
  }
}
lappend rows [list "$next/SCD" all [list -to [get_pins $next/SCD]]]
lappend rows [list status_lock all [list -to [get_ports status_lock]]]

set report [open $::env(LAYOUT_REPORT_FILE) w]
puts $report [join {mode corner endpoint through setup_ns hold_ns} \t]
foreach row $rows {
  lassign $row endpoint through arguments
  puts $report [join [list $mode $corner $endpoint $through [worst max $arguments] [worst min $arguments]] \t]
}
close $report
