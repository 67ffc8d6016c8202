source flow/setup.tcl
load_design $layout_dir/2_place.odb
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# TRUNK
# adc_clk enters in the middle of the west side. A chain of large buffers carries it on the
# upper metals to the middle of the core, just below the middle row of line memories, where
# the balanced tree starts. The trunk's nets reach no clock pin, so they take the clock layers.
set core [$block getCoreArea]
set pad_box [[[[pad_net $block adc_clk p2c] getFirstOutput] getInst] getBBox]
set start_x [ord::dbu_to_microns [$core xMin]]
set start_y [ord::dbu_to_microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
set end_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set end_y [ord::dbu_to_microns [expr {[$core yMin]}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $line_macro && [$inst getOrient] eq "MX"} {
    set end_y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin]}]]
  }
}
set end_y [expr {$end_y - 12.0}]

set trunk_buffers $::env(CLOCK_TRUNK_BUFFERS)
set net [pad_net $block adc_clk p2c]
set trunk_nets {}
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set share [expr {double($index) / $trunk_buffers}]
  set x [expr {$start_x + 20 + $share * ($end_x - $start_x - 20)}]
  set y [expr {$start_y + $share * ($end_y - $start_y)}]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [$net getName] -location [list $x $y] \
    -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index]
  lappend trunk_nets [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
}

# The trunk stays where it is put, once on legal sites: the tree builder would otherwise move its
# buffers and buffer its nets again.
detailed_placement
set trunk_names [lmap trunk $trunk_nets {$trunk getName}]
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_names]
set_dont_touch [get_nets $trunk_names]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "clock trunk: $trunk_buffers buffers to ($end_x, $end_y)"

# TREE
# The tree is built below the trunk's end, through the clock gates and the SPI clock mux, which
# it balances against the ungated branches. Fanout stays at eight (the library's limit), and
# skew is bounded so that the builder does not spend it on data paths.
set_dont_use $dont_use_cells

# Each macro's A_BIST_CLK leaves the clock net while the tree is built and joins its A_CLK's leaf
# net afterwards. The builder would otherwise cluster the two pins of one macro onto different
# leaves, and the macro's select between them would see the difference.
set bist_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm A_BIST_CLK]
    lappend bist_clock_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf $::env(CLOCK_TRUNK_CELL) \
  -max_skew $::env(CLOCK_MAX_SKEW)
report_cts
foreach iterm $bist_clock_pins {
  $iterm connect [[[$iterm getInst] findITerm A_CLK] getNet]
}
puts "macro clock pins joined: [llength $bist_clock_pins]"

# SRAM CLOCK PINS
# The builder clocks the SRAMs ahead of the flops, for the macros' inner clock delay. One
# buffer before each macro's two clock pins brings them back within the allowed lead, and keeps
# both pins on one net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flop_arrivals [get_property [lindex [get_pins [$inst getName]/CLK] 0] arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst getName]/A_CLK
  set lead [expr {$flop_mean - [get_property [lindex [get_pins $pin] 0] arrival_max_rise]}]
  if {$lead > $::env(SRAM_CLOCK_LEAD)} {
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_DELAY_CELL) -load_pins [get_pins [list $pin [$inst getName]/A_BIST_CLK]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + ([$inst getOrient] eq "R0" ? -8000 : 8000)}]]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
  }
  puts [format "%s clock lead %.3f ns" [$inst getName] $lead]
}

# FORWARDED CLOCK DELAY
# The host port's data leave about 0.9 ns too late for the FPGA's setup at the forwarded clock at
# 8 ns. A chain of delay cells between the clock's inverter and its pad moves host_clk later by
# that much at the slow corner, and by less than half of it at the fast corner, where the setup
# margin is small as well. The cells cost hold at the host, whose margins at both corners are
# given in the integration notes.
set clock_pad_pin [[pad_of $block host_clk] getName]/c2p
lassign [[[pad_of $block host_clk] findITerm c2p] getAvgXY] found pad_x pad_y
set delay_index 0
foreach cell $::env(HOST_CLOCK_DELAY_CELLS) {
  incr delay_index
  set delay_cell [insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pad_pin] \
    -location [list [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y]] \
    -buffer_name host_clock_delay_$delay_index -net_name host_clock_delay_net_$delay_index]
  set_dont_touch [get_cells [get_full_name $delay_cell]]
}
set_dont_touch [get_nets [[[[pad_of $block host_clk] findITerm c2p] getNet] getName]]
detailed_placement
puts "host clock delay: $delay_index cells ($::env(HOST_CLOCK_DELAY_CELLS))"

# CONSTRAINTS AFTER THE TREE
# The estimated source latencies give way to the built tree.
set ::clock_tree_built 1
unset_clock_latency -source [all_clocks]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired at both corners. Inputs of the SRAMs keep a margin of their own, because
# their hold times rise steeply with slew.
repair_design
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} {
        lappend macro_inputs [$iterm getName]
      }
    }
  }
}
set_path_margin -hold -to [get_pins $macro_inputs] $::env(SRAM_HOLD_MARGIN)
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SCAN-MODE HOLD
# Repair in functional mode sees scan_en held low and the SPI domain on spi_sck, not on adc_clk
# as in shift. A second hold pass takes scan mode as well, at both corners.
read_scan_mode
set_mode scan
set_path_margin -hold -to [get_pins $macro_inputs] $::env(SRAM_HOLD_MARGIN)
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/3_cts_setup.rpt
report_checks -path_delay min -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/3_cts_hold.rpt
report_checks -path_delay min -scenes [lmap corner $corners {string cat scan_ $corner}] -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/3_cts_scan_hold.rpt

write_stage 3_cts
