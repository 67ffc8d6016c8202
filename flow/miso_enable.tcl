source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_REPORT_SPEF)
set corner [lindex $corners 0]

# SHARED MISO
# Pin to pin, from spi_cs_n to spi_miso through the pad's enable, with the board's load: the
# fall of spi_cs_n drives the pin and its rise releases it. The input's own external delay is
# taken off, so the figures start at the spi_cs_n pin.
set report [open $::env(LAYOUT_REPORT_FILE) w]
puts $report "corner\tedge\tdelay\tlongest ns\tshortest ns"
foreach {edge name} {fall enable rise release} {
  set figures {}
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -${edge}_from [get_ports spi_cs_n] \
      -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]]
    if {[llength $path] != 1} {
      error "no $delay path from spi_cs_n $edge to spi_miso"
    }
    set input_delay [expr {$delay eq "max" ? 45.0 : 5.0}]
    lappend figures [format %.2f [expr {[get_property $path arrival] - $input_delay}]]
  }
  puts $report "$corner\tspi_cs_n $edge\t$name\t[join $figures \t]"
}
close $report
