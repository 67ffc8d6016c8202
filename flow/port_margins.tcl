source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set mode $::env(PORT_MARGIN_MODE)
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} elseif {$mode eq "scan"} {
  read_sdc $::env(SCAN_SDC)
} else {
  error "PORT_MARGIN_MODE is $mode, not func or scan"
}
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_REPORT_SPEF)
if {[llength $corners] != 1} {
  error "LAYOUT_CORNERS must name one corner, not $corners"
}
set corner [lindex $corners 0]

# INTERFACES
# Each row: name, ports, whether the paths start or end there, the clock that captures them,
# and whether hold is checked. An unexpected hold check, or a missing one, stops the report,
# since the notes would then describe other constraints.
set interfaces(func) {
  adc_inputs   {adc_d0* adc_d1* adc_d2* adc_d3*} from core_clk 1
  host_port    {host_data* host_valid}           to   any      1
  spi_inputs   {spi_mosi spi_cs_n}               from any      1
  spi_miso     {spi_miso}                        to   any      1
  async_inputs {line_sync frame_sync rst_n}      from any      0
  status       {status_lock status_irq}          to   any      0
  all_paths    all                               from any      1
}
set interfaces(scan) {
  scan_in      {adc_d3[0] adc_d3[1] adc_d3[2] adc_d3[3]}             from any      1
  scan_en      {scan_en}                                             from any      1
  scan_reset   {rst_n}                                               from any      1
  scan_out     {host_data[0] host_data[1] host_data[2] host_data[3]} to   any      1
  all_paths    all                                                   from any      1
}

# The ADC inputs also reach a scan data pin, whose check in functional mode means nothing,
# so their paths are taken into the core clock alone.
proc worst_path {ports direction clock delay} {
  set options [list -path_delay $delay -group_path_count 1]
  if {$ports ne "all"} {
    lappend options -$direction [get_ports $ports]
  }
  if {$clock ne "any"} {
    lappend options -to [get_clocks $clock]
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc describe {end} {
  if {$end eq ""} {
    return "unchecked\t"
  }
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return [format "%.3f\t%s -> %s" [get_property $end slack] $from $to]
}

set report [open $::env(LAYOUT_REPORT_FILE) w]
puts $report "mode\tcorner\tinterface\tsetup\tsetup path\thold\thold path"
foreach {name ports direction clock hold} $interfaces($mode) {
  set setup_end [worst_path $ports $direction $clock max]
  set hold_end [worst_path $ports $direction $clock min]
  if {$setup_end eq ""} {
    error "$name: no constrained path"
  }
  if {$hold && $hold_end eq ""} {
    error "$name: no hold check"
  }
  if {!$hold && $hold_end ne ""} {
    error "$name: hold is checked, [describe $hold_end]"
  }
  puts $report "$mode\t$corner\t$name\t[describe $setup_end]\t[describe $hold_end]"
}

# FORWARDED CLOCK
# Edges are taken from the bond pin of the adc_clk pad to those of the output pads, so the
# driver model on adc_clk drops out. host_clk rises on the falling edge of adc_clk, and the
# port's data changes on its rising edge.
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set clock_pin [get_pins [[pad_of $block adc_clk] getName]/pad]
  set forwarded_pin [get_pins [[pad_of $block host_clk] getName]/pad]
  set late [expr {[get_property $forwarded_pin arrival_max_rise] - [get_property $clock_pin arrival_max_fall]}]
  set early [expr {[get_property $forwarded_pin arrival_min_rise] - [get_property $clock_pin arrival_min_fall]}]
  puts $report [format "clock\t%s\thost_clk_delay\t%.3f\tlate\t%.3f\tearly" $corner $late $early]

  set late 0.0
  set early 1e9
  foreach port [get_ports {host_data* host_valid}] {
    set pin [get_pins [[pad_of $block [get_full_name $port]] getName]/pad]
    foreach edge {rise fall} {
      set late [expr {max($late, [get_property $pin arrival_max_$edge] - [get_property $clock_pin arrival_max_rise])}]
      set early [expr {min($early, [get_property $pin arrival_min_$edge] - [get_property $clock_pin arrival_min_rise])}]
    }
  }
  puts $report [format "clock\t%s\thost_data_delay\t%.3f\tlate\t%.3f\tearly" $corner $late $early]

  # Pin waveforms: the late transition at the bond pin, 10% to 90% as the pad Liberty's thresholds
  # give it, of the forwarded clock and of the slowest of the port's data pads, rising and falling.
  set rise [get_property $forwarded_pin slew_max_rise]
  set fall [get_property $forwarded_pin slew_max_fall]
  puts $report [format "clock\t%s\thost_clk_transition\t%.3f\trise\t%.3f\tfall" $corner $rise $fall]
  set rise 0.0
  set fall 0.0
  foreach port [get_ports {host_data* host_valid}] {
    set pin [get_pins [[pad_of $block [get_full_name $port]] getName]/pad]
    set rise [expr {max($rise, [get_property $pin slew_max_rise])}]
    set fall [expr {max($fall, [get_property $pin slew_max_fall])}]
  }
  puts $report [format "clock\t%s\thost_data_transition\t%.3f\trise\t%.3f\tfall" $corner $rise $fall]
}
close $report
puts [read [open $::env(LAYOUT_REPORT_FILE)]]
