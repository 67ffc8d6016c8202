set out [open $::env(READBACK_OUT) w]

# Each model in a library of its own, counted by pins and by kind of arc.
foreach corner {slow typ fast} {
  read_liberty $::env(READBACK_VIEWS)/stanwood_$corner.lib
  set cell [get_lib_cells stanwood_$corner/stanwood]
  set roles {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [string map {{ } _} [$arc_set role]]
    incr arcs [llength [$arc_set timing_arcs]]
  }
  set summary [lsort -stride 2 $roles]
  puts $out "model $corner cell [get_name $cell] pins [llength [get_lib_pins -of_objects $cell]] arc_sets [llength [$cell timing_arc_sets]] arcs $arcs [join $summary { }]"
}
close $out
