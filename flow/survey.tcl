source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)

# A placed database has no tree and no wires yet: ideal clocks and the placement's estimate.
set placed [expr {$::env(LAYOUT_REPORT_SPEF) eq ""}]
set ::clock_tree_built [expr {!$placed}]

# SURVEY
# Every failing endpoint of one mode at one corner, its worst path alone, grouped by the unit that
# captures it and by the class of the path, as sign-off reads them: one mode's constraints,
# propagated clocks, the hand-off SPEF of the corner, or on a placed database the placement's
# estimate.
set mode $::env(REPORT_MODE)
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} elseif {$mode eq "scan"} {
  read_sdc $::env(SCAN_SDC)
} else {
  error "REPORT_MODE is $mode, not func or scan"
}
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(LAYOUT_REPORT_SPEF)
}
if {[llength $corners] != 1} {
  error "LAYOUT_CORNERS must name one corner, not $corners"
}
set corner [lindex $corners 0]
set delay $::env(REPORT_DELAY)
if {$delay ni {max min}} {
  error "REPORT_DELAY is $delay, not max or min"
}
file delete -force $::env(LAYOUT_REPORT_FILE)

# The unit is the chain of module instances below u_core, or the top for pads and top cells.
proc unit_of {name} {
  set parts [split [regsub -all {\[[0-9]+\]} $name ""] ./]
  if {[lindex $parts 0] ne "u_core"} {
    return top
  }
  set units {}
  foreach part [lrange $parts 1 end-1] {
    if {[string match u_* $part]} {
      lappend units $part
    }
  }
  return [expr {[llength $units] ? [join $units .] : "u_core"}]
}

proc kind_of {pin} {
  if {[llength [get_ports -quiet $pin]]} {
    return port
  }
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  return register
}

set ends [find_timing_paths -path_delay $delay -slack_max [expr {[info exists ::env(SURVEY_SLACK)] ? $::env(SURVEY_SLACK) : 0}] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set worst_of {}
foreach end $ends {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst_of $name] || [get_property $end slack] < [get_property [dict get $worst_of $name] slack]} {
    dict set worst_of $name $end
  }
}

set report [open $::env(LAYOUT_REPORT_FILE) w]
puts $report [join {mode corner check endpoint startpoint unit class slack_ns depth group} \t]
set groups {}
foreach end [dict values $worst_of] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set class "[kind_of $start] to [kind_of $finish]"
  if {[$end is_path_delay]} {
    append class ", path delay"
  }
  set instances {}
  foreach point [get_property $end points] {
    set cells [get_cells -quiet -of_objects [get_pins -quiet [get_full_name [get_property $point pin]]]]
    if {[llength $cells] && [lsearch -exact $instances [get_full_name $cells]] < 0} {
      lappend instances [get_full_name $cells]
    }
  }
  set depth [expr {max(0, [llength $instances] - ([kind_of $start] eq "port" ? 0 : 1) - ([kind_of $finish] eq "port" ? 0 : 1))}]
  set slack [expr {[get_property $end slack]}]
  set unit [unit_of $finish]
  puts $report [join [list $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $finish $start $unit $class \
    [format %.4f $slack] $depth [$end path_group_name]] \t]
  set key [list $unit $class]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $depth $start $finish]
  }
  lassign [dict get $groups $key] count worst deepest worst_start worst_end
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $finish
  }
  dict set groups $key [list $count $worst [expr {max($deepest, $depth)}] $worst_start $worst_end]
}
close $report

puts [format "survey %s %s %s: %d failing endpoints, worst %.4f ns" $mode $corner $delay [dict size $worst_of] \
  [expr {[dict size $worst_of] ? [sta::worst_slack_cmd $delay] * 1e9 : 0.0}]]
foreach key [lsort [dict keys $groups]] {
  lassign $key unit class
  lassign [dict get $groups $key] count worst deepest worst_start worst_end
  puts [format "survey group\t%s\t%s\t%d\t%.4f\t%d\t%s\t%s" $unit $class $count $worst $deepest $worst_start $worst_end]
}
