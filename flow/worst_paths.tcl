source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set ::clock_tree_built 1

# WORST PATHS
# The ten worst endpoints of one mode at one corner, for one check, one path each, read as
# sign-off reads them: one mode's constraints alone, propagated clocks, the hand-off SPEF.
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
set delay $::env(REPORT_DELAY)
if {$delay ni {max min}} {
  error "REPORT_DELAY is $delay, not max or min"
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]
# A run that stops leaves no report behind, not even an older one.
file delete -force $::env(LAYOUT_REPORT_FILE)
set path_count 10
# A report whose figures do not add up to the timer's own stops here.
set tolerance 1e-3

# The timer's own path report, full precision, input pins shown so that each wire is an arc of its
# own. This call only sets the format that report_path_end uses below.
set first [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $first] == 0} {
  error "no constrained $delay path"
}
report_checks -path_delay $delay -format full_clock_expanded -digits 6 -fields {input_pins} \
  -to [get_property [lindex $first 0] endpoint] > /dev/null

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc instance_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  return [expr {[llength $cells] ? [get_full_name $cells] : ""}]
}

proc cell_of {inst} {
  return [get_property [get_cells $inst] ref_name]
}

# The timer's report of one path, as two lists of lines, the data arrival's and the data required
# time's: {incr time edge pin cell} for a pin, and {incr time "" "" description} for a clock or
# constraint line.
proc report_lines {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set sections {}
  set lines {}
  set started 0
  set num {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    if {!$started} {
      set started [regexp {^-+$} [string trim $line]]
      continue
    }
    if {[regexp {data (arrival|required) time} $line]} {
      lappend sections $lines
      set lines {}
      if {[llength $sections] == 2} {
        return $sections
      }
    } elseif {[regexp "^\\s*($num)\\s+($num)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\[^)\]*)\\)\\s*\$" $line -> incr time edge pin cell]} {
      lappend lines [list $incr $time $edge $pin $cell]
    } elseif {[regexp "^\\s*($num)\\s+($num)\\s+(.*\\S)\\s*\$" $line -> incr time description]} {
      lappend lines [list $incr $time "" "" $description]
    } elseif {[string trim $line] ne ""} {
      error "unread line in the report of [get_full_name [get_property $end endpoint]]: $line"
    }
  }
  error "no data arrival and required time in the report of [get_full_name [get_property $end endpoint]]"
}

# TEN WORST ENDPOINTS
# Ten a group, then the worst path of each endpoint over all groups, the ten worst of those.
set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set worst_of {}
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst_of $name] || [get_property $end slack] < [get_property [dict get $worst_of $name] slack]} {
    dict set worst_of $name $end
  }
}
set ends [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack] ? 1 : 0}
}}} [dict values $worst_of]] 0 [expr {$path_count - 1}]]
set worst [ns [sta::worst_slack_cmd $delay]]
if {abs([get_property [lindex $ends 0] slack] - $worst) > $tolerance} {
  error [format "the worst path found, %.4f ns, is not the design's worst %s slack, %.4f ns" \
    [get_property [lindex $ends 0] slack] $check $worst]
}

set columns {mode corner check rank slack_ns group capture_clock check_type startpoint endpoint
  end_edge depth cell_ns wire_ns launch_edge_ns launch_latency_ns input_ns capture_edge_ns
  capture_latency_ns crpr_ns data_arrival_ns required_ns limit_ns limit_arc limit_instance
  limit_cell hold_cells hold_cell_ns note database parasitics}
set rows {}
set rank 0
foreach end $ends {
  incr rank
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  set where "path $rank ($start_name -> $end_name)"
  set slack [get_property $end slack]
  set arrival [ns [$end data_arrival_time]]
  set required [ns [$end data_required_time]]
  set notes {}

  # The data path, launch register output or input port to endpoint, as the timer gives it.
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  if {[llength $points] < 1} {
    error "$where: no path points"
  }

  # The same path in the timer's report, which also shows its launch: the clock pin before the
  # first point, or the clock and the input delay before a port.
  lassign [report_lines $end] lines capture_lines
  set first_pin [lindex $points 0 0]
  set at -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i 3] eq $first_pin} {
      set at $i
      break
    }
  }
  if {$at < 0} {
    error "$where: the report does not show the path's first point $first_pin"
  }
  set data_lines [lrange $lines $at end]
  if {[llength $data_lines] != [llength $points]} {
    error "$where: the report shows [llength $data_lines] data points, the path [llength $points]"
  }
  foreach line $data_lines point $points {
    if {[lindex $line 3] ne [lindex $point 0] || abs([lindex $line 1] - [lindex $point 1]) > $tolerance} {
      error "$where: the report has [lindex $line 3] at [lindex $line 1] ns, the path [lindex $point 0] at [lindex $point 1] ns"
    }
  }
  set end_edge [lindex $data_lines end 2]

  # Launch.
  set launch_edge 0.0
  set launch_pin ""
  set edge_seen 0
  set input 0.0
  set arcs {}
  set start_inst [instance_of [get_pins -quiet $first_pin]]
  set before [lindex $lines [expr {$at - 1}]]
  foreach line [lrange $lines 0 [expr {$at - 1}]] {
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} [lindex $line 4]]} {
      set launch_edge [lindex $line 1]
      set edge_seen 1
    }
  }
  if {$at > 0 && [lindex $before 3] ne "" && $start_inst ne "" && [instance_of [get_pins [lindex $before 3]]] eq $start_inst} {
    # A register, latch or macro: its clock pin, then the clock to output arc.
    set launch_pin [lindex $before 3]
    set launch_arrival [lindex $before 1]
    set launch_latency [expr {$launch_arrival - $launch_edge}]
    lappend arcs [list cell $launch_pin $first_pin [expr {[lindex $points 0 1] - $launch_arrival}]]
    if {!$edge_seen} {
      if {![$end is_path_delay]} {
        error "$where: a launch with no clock edge"
      }
      lappend notes "launch latency ignored by the path delay"
    }
  } elseif {$start_inst eq "" && [llength [get_ports -quiet $first_pin]]} {
    # An input port: the clock's edge and latency, then the input delay and the driver's delay.
    set launch_arrival $launch_edge
    for {set i 0} {$i < $at} {incr i} {
      set description [lindex $lines $i 4]
      if {[string match "*input external delay" $description]} {
        break
      }
      set launch_arrival [lindex $lines $i 1]
    }
    set launch_latency [expr {$launch_arrival - $launch_edge}]
    set input [expr {[lindex $points 0 1] - $launch_arrival}]
    set clock_port 0
    foreach clock [all_clocks] {
      if {[lsearch -exact [get_full_name [get_property $clock sources]] $first_pin] >= 0} {
        set clock_port 1
      }
    }
    lappend notes [expr {$clock_port ? "starts at a clock port, the clock as data" : "starts at an input port"}]
  } else {
    error "$where: no clock pin or port before the first point $first_pin ([lindex $before 4])"
  }

  # Arcs between points: within one instance a cell arc, between instances a wire.
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [lindex $points [expr {$i - 1}] 0]
    set to [lindex $points $i 0]
    set arc_delay [expr {[lindex $points $i 1] - [lindex $points [expr {$i - 1}] 1]}]
    set from_inst [instance_of [get_pins -quiet $from]]
    set to_inst [instance_of [get_pins -quiet $to]]
    if {$from_inst ne "" && $from_inst eq $to_inst} {
      lappend arcs [list cell $from $to $arc_delay]
    } else {
      lappend arcs [list wire $from $to $arc_delay]
    }
  }

  set depth 0
  set cell 0.0
  set wire 0.0
  set limit {}
  set hold_count 0
  set hold_delay 0.0
  set index 0
  foreach arc $arcs {
    lassign $arc kind from to arc_delay
    if {$kind eq "cell"} {
      set cell [expr {$cell + $arc_delay}]
      # The launch arc is a cell arc but not a level of logic.
      if {$index > 0 || $start_inst eq ""} {
        incr depth
      }
      if {$limit eq "" || $arc_delay > [lindex $limit 0]} {
        set limit [list $arc_delay $from $to]
      }
      if {[cell_of [instance_of [get_pins $to]]] in $::hold_cells} {
        incr hold_count
        set hold_delay [expr {$hold_delay + $arc_delay}]
      }
    } else {
      set wire [expr {$wire + $arc_delay}]
    }
    incr index
  }

  # THE CHECK
  # Launch edge and latency, input delay, cell and wire delay must give the timer's data arrival.
  set total [expr {$launch_edge + $launch_latency + $input + $cell + $wire}]
  if {abs($total - $arrival) > $tolerance} {
    error [format "%s: launch %.6f + input %.6f + cell %.6f + wire %.6f = %.6f ns, the timer's data arrival %.6f ns" \
      $where [expr {$launch_edge + $launch_latency}] $input $cell $wire $total $arrival]
  }
  set own_slack [expr {$delay eq "max" ? $required - $arrival : $arrival - $required}]
  if {abs($own_slack - $slack) > $tolerance} {
    error [format "%s: required %.6f and arrival %.6f ns give slack %.6f ns, the timer %.6f ns" \
      $where $required $arrival $own_slack $slack]
  }

  # Capture: the clock's edge and its latency at the end register, or at the port's reference,
  # which must be those of the timer's report.
  set capture_edge [ns [$end target_clk_time]]
  set capture_latency [ns [$end target_clk_delay]]
  set capture_clock ""
  if {[$end target_clk] ne "NULL"} {
    set capture_clock [get_name [$end target_clk]]
  }
  set capture_path [$end target_clk_path]
  if {![$end is_path_delay]} {
    set edge_time ""
    set clock_time ""
    foreach line $capture_lines {
      set description [lindex $line 4]
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
        set edge_time [lindex $line 1]
        set clock_time [lindex $line 1]
      } elseif {[lindex $line 3] ne "" || [string match "clock network delay*" $description] \
        || $description eq "clock source latency"} {
        set clock_time [lindex $line 1]
      }
    }
    if {$edge_time eq "" || abs($edge_time - $capture_edge) > $tolerance \
      || abs($clock_time - $capture_edge - $capture_latency) > $tolerance} {
      error [format "%s: capture edge %.6f ns and latency %.6f ns, the report's edge %s ns and clock arrival %s ns" \
        $where $capture_edge $capture_latency $edge_time $clock_time]
    }
  }
  if {$capture_path eq "NULL" && ![$end is_path_delay]} {
    lappend notes "ends at an output port"
  }
  if {[$end is_path_delay]} {
    lappend notes "path delay"
  }
  if {[regexp {/GATE(_N)?$} $launch_pin]} {
    lappend notes "launched by a latch"
  }
  if {[string match *latch* [$end check_role]]} {
    lappend notes "ends at a latch"
  }

  lassign $limit limit_delay limit_from limit_to
  set limit_inst [instance_of [get_pins $limit_to]]
  set row [list $mode $corner $check $rank [format %.4f $slack] [$end path_group_name] $capture_clock \
    [$end check_role] $start_name $end_name [expr {$end_edge eq "^" ? "rise" : "fall"}] $depth \
    [format %.4f $cell] [format %.4f $wire] [format %.4f $launch_edge] [format %.4f $launch_latency] \
    [format %.4f $input] [format %.4f $capture_edge] [format %.4f $capture_latency] \
    [format %.4f [ns [$end check_crpr]]] [format %.4f $arrival] [format %.4f $required] \
    [format %.4f $limit_delay] "[lindex [split $limit_from /] end]->[lindex [split $limit_to /] end]" \
    $limit_inst [cell_of $limit_inst] $hold_count [format %.4f $hold_delay] [join $notes "; "] \
    $::env(LAYOUT_REPORT_ODB) $::env(LAYOUT_REPORT_SPEF)]
  lappend rows $row
}

puts [format "worst %s paths, %s mode, %s corner: worst slack %.4f ns, %d paths, each adding up" \
  $check $mode $corner $worst [llength $rows]]
set report [open $::env(LAYOUT_REPORT_FILE) w]
puts $report [join $columns \t]
foreach row $rows {
  puts $report [join $row \t]
}
close $report
puts [read [open $::env(LAYOUT_REPORT_FILE)]]
