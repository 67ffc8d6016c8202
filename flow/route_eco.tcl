source flow/setup.tcl
load_design $layout_dir/4_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)

# SLEW AND LOAD ON THE ROUTED NETS
# A net that the detailed router takes round a macro can end longer than its global route, and
# its driver then breaks the slew or load limit on the extracted wires. Each such driver gets a
# buffer beside it, and only the touched nets are routed again. The routes are extracted and their
# capacitance spread over the corners as sign-off spreads it (12% up at the slow corner, 12% down
# at the fast one), and slew is held below the library's limit by a margin.
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal_path $::layout_dir/$name.spef
  write_spef $nominal_path
  foreach corner $::corners {
    set nominal [open $nominal_path]
    set scaled [open $::layout_dir/${name}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $scaled "*C_UNIT [dict get {slow 1.12 typ 1 fast 0.88} $corner] PF"
        break
      }
      puts $scaled $line
    }
    if {[eof $nominal]} {
      error "$nominal_path has no capacitance unit"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    read_spef -corner $corner $::layout_dir/${name}_$corner.spef
  }
}

# Functional mode as sign-off times it, with both test inputs held low, so that no data passes
# through a scan flop's shift input. The timer still checks that input against its clock, which
# would send the repair after shift paths from the scan-in pads.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -to [get_pins -hierarchical */SCD]
read_routed_parasitics 4_2_eco_before
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/4_2_eco_setup_before.rpt
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/4_2_eco_before.rpt

proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set in_table 0
  foreach line [split [read [set file [open $report]]] "\n"] {
    if {[regexp {^-+$} [string trim $line]]} {
      set in_table 1
      continue
    }
    if {!$in_table || [llength $line] < 4 || ![string match *VIOLATED* $line]} {
      continue
    }
    # Ports, pads and bond pads face the board, whose load the pads' tables cover.
    set pin_name [lindex $line 0]
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      if {[$block findBTerm $pin_name] eq "NULL"} {
        error "unread line in the limit report: $line"
      }
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "limit report names $inst_name, which is not in the design"
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && ![is_tree_net $net] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $file
  return $nets
}

proc set_status {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}

# SETUP ON THE ROUTED NETS
# The router times the slow corner at nominal capacitance, 12% below sign-off, so a long net in
# the register file's read path met its estimate and missed sign-off by 0.24 ns. Setup is repaired
# on the spread extraction by sizing and buffering alone, with no cell moved, and every cell that
# changed is then legalized and its nets routed again.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

remove_fillers
global_route -start_incremental

# MASK PINS
# Hold repair buffers each pin by its own needs, so some A_BIST_BM pins of a line macro end on a
# net of their own. Each joins the net of its A_BM pin again, behind that pin's delay cells, so
# that the memory test drives the functional mask path as built. A buffer left without loads is
# taken out. A_BM needs more hold than A_BIST_BM, so the joined pin keeps its hold.
set mask_touched {}
set mask_moved 0
set mask_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $line_macro} {
    continue
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set function_pin [$inst findITerm "A_BM\[$bit\]"]
    set test_pin [$inst findITerm "A_BIST_BM\[$bit\]"]
    set net [$function_pin getNet]
    set old [$test_pin getNet]
    if {$old eq $net} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $net
    lappend mask_touched $net
    incr mask_moved
    while {$old ne "NULL"} {
      set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [$old getFirstOutput]
      if {[llength $loads] > 0 || $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        lappend mask_touched $old
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr mask_removed
      set old $upstream
    }
  }
}
puts "eco: $mask_moved A_BIST_BM pins joined to their A_BM nets, $mask_removed buffers taken out"

set before [cell_masters]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_remap -skip_placing_again
set_status LOCKED
set touched $mask_touched
set changed $mask_moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
puts "eco: setup repair changed or added $changed cells"

# CLOCK SLEW ON THE ROUTED NETS
# The tree builder clusters sinks by distance alone, so a leaf net can take flops on both sides of
# a line of macros and be routed round the macros' end. Sign-off holds the slew at every clock pin
# to 150 ps at the typical corner, where the tree's slews are about two thirds of the slow
# corner's. A clock net with a clock pin over ECO_CLOCK_SLEW at the slow corner gets the next
# larger buffer of the tree's list as its driver, until its pins are under that bound; its place
# and wires stay, and the nets of a resized driver are routed again below.
proc clock_pin_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK GATE_N}} {
      lappend slews [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    }
  }
  return $slews
}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set slews [clock_pin_slews $net]
  if {[llength $slews] == 0 || [tcl::mathfunc::max {*}$slews] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set before_slew [tcl::mathfunc::max {*}$slews]
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $tree_buffers $master]
  if {$index < 0} {
    error "clock net [$net getName] has [format %.3f $before_slew] ns of slew and is driven by $master, not a tree buffer"
  }
  while {[tcl::mathfunc::max {*}[clock_pin_slews $net]] > $::env(ECO_CLOCK_SLEW)} {
    incr index
    if {$index >= [llength $tree_buffers]} {
      error "clock net [$net getName] keeps [format %.3f [tcl::mathfunc::max {*}[clock_pin_slews $net]]] ns of slew with the largest tree buffer"
    }
    replace_cell [$inst getName] [lindex $tree_buffers $index]
  }
  $inst setPlacementStatus PLACED
  incr changed
  incr resized
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$iterm getNet]
    }
  }
  puts [format "eco: clock net %s at %.3f ns of slew: %s from %s to %s, %.3f ns" [$net getName] $before_slew \
    [$inst getName] $master [[$inst getMaster] getName] [tcl::mathfunc::max {*}[clock_pin_slews $net]]]
}
puts "eco: $resized clock drivers resized for $::env(ECO_CLOCK_SLEW) ns of slew"

set nets [violating_nets $layout_dir/reports/4_2_eco_before.rpt]
puts "eco: [llength $nets] nets over the load limit or $::env(ECO_MAX_SLEW) ns of slew"
if {[llength $nets] > 0 || $changed > 0} {
  set index 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    incr index
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_SLEW_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
    puts "eco: [$net getName] driven by [[$driver getInst] getName] gets [$inst getName]"
  }
  detailed_placement
  set_status PLACED
  check_placement
  foreach net [lsort -unique $touched] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $layout_dir/reports/4_2_eco_drc.rpt -verbose 1
  check_antennas -report_file $layout_dir/reports/4_2_eco_antenna.rpt
  puts "eco antenna violations: [ant::antenna_violation_count]"
  check_wiring
} else {
  global_route -end_incremental
  set_status PLACED
  filler_placement $fill_cells
  global_connect
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_macro} {
    for {set bit 0} {$bit < 64} {incr bit} {
      if {[[$inst findITerm "A_BM\[$bit\]"] getNet] ne [[$inst findITerm "A_BIST_BM\[$bit\]"] getNet]} {
        error "[$inst getName]: A_BM\[$bit\] and A_BIST_BM\[$bit\] are on different nets"
      }
    }
  }
}

read_routed_parasitics 4_2_eco_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/4_2_eco_setup_after.rpt
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/4_2_eco_after.rpt
puts "eco: [llength [violating_nets $layout_dir/reports/4_2_eco_after.rpt]] nets over the limits after the repair"
write_stage 4_2_eco
