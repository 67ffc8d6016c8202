source flow/setup.tcl
load_design $layout_dir/2_2_stitch.odb
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)

# INPUT PAD BUFFERS
# The pads' outputs carry no antenna diffusion in their abstract, so a long wire from a pad to
# a distant gate breaks the antenna rule. Each input pad that is no clock drives one buffer at
# the core edge in front of it, which later repairs must keep.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set net [[$inst findITerm p2c] getNet]
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A0 A1}} {
      set clock 1
    }
  }
  if {$clock || [llength [$net getITerms]] < 2} {
    continue
  }
  lassign [[$inst findITerm p2c] getAvgXY] found x y
  set x [ord::dbu_to_microns [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]]
  set y [ord::dbu_to_microns [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]]

  # A scan input gets a branch of its own, so that the hold delay of the port register on the
  # same pad stays off the long way to the chain's first flop. That way crosses the core to the
  # SPI flops at the head of the first chain, and is timed in functional mode too, so its
  # buffer is a strong one.
  set scan_loads {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_loads [$iterm getName]
      } else {
        lappend other_loads [$iterm getName]
      }
    }
  }
  foreach {loads name cell} [list $scan_loads scan_in_buffer sg13g2_buf_8 $other_loads input_pad_buffer sg13g2_buf_2] {
    if {[llength $loads]} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name $name -net_name [string map {_buffer ""} $name]]
      set_dont_touch $buffer
    }
  }
}

# BUFFER TREES
# The scan enable, the resets and test_mode reach thousands of pins. Their loads are split by
# location into groups of eight at most, each group behind one buffer, up to the driver.
proc buffer_tree {net prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > 8} {
    set groups [split_by_location $loads 8]
    set drivers {}
    foreach group $groups {
      set name "${prefix}_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
  }
  puts "[$net getName]: [llength [$net getITerms]] pins at the root, $level levels of buffers"
}

proc split_by_location {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
  set groups_wanted [expr {int(ceil([llength $iterms] / double($size)))}]
  set half [expr {int(ceil($groups_wanted / 2.0)) * $size}]
  set half [expr {min($half, [llength $points] - 1)}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_by_location $low $size] [split_by_location $high $size]]
}

set tree_nets {}
foreach net [$block getNets] {
  if {[is_tree_net $net]} {
    lappend tree_nets $net
  }
}
foreach net $tree_nets {
  buffer_tree $net "tree_[regsub -all {[^A-Za-z0-9]+} [$net getName] {}]"
}
global_connect

# SRAM OUTPUT REGISTERS
# A register that takes a macro's output must stand on the macro's pin side. Global placement
# left some of the coefficient registers in the band beyond a macro, and their input wires then
# ran round the macro, over the output pins' capacitance limit. Such a register is moved just in
# front of its pin.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} {
        continue
      }
      set register [$load getInst]
      lassign [$register getLocation] x y
      set height [[$register getMaster] getHeight]
      if {$pins_up && $y < $pin_y} {
        $register setLocation $pin_x [expr {$pin_y + 4000}]
        incr moved
      } elseif {!$pins_up && $y + $height > $pin_y} {
        $register setLocation $pin_x [expr {$pin_y - 4000 - $height}]
        incr moved
      }
    }
  }
}
puts "SRAM output registers moved to the pin side: $moved"

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -skip_pin_swap

source flow/spares.tcl

# LEGALIZATION
detailed_placement
improve_placement
check_placement
global_connect

# PLACED TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/2_place_setup.rpt

write_stage 2_place
