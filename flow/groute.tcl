source flow/setup.tcl
load_design $layout_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna values, so wires into and out of a macro can break the
# rule in the GDS while the check passes. A diode goes beside each driven SRAM input and beside
# each gate that an SRAM output drives.
set diode [$db findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {block diode net anchor} {
  global diode_count
  set inst [odb::dbInst_create $block $diode "sram_antenna_$diode_count"]
  [$inst findITerm A] connect $net
  lassign $anchor x y
  $inst setLocation [expr {$x - $x % 480}] [expr {$y - $y % 3780}]
  $inst setPlacementStatus PLACED
  incr diode_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[$net getFirstOutput] ne "NULL" && ![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        add_diode $block $diode $net [list $x $y]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
          lassign [$load getAvgXY] found x y
          add_diode $block $diode $net [list $x $y]
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTING
# Metal2 and Metal3 are held back for the cells' pins and the detailed router, which runs far
# faster with them less crowded. Signals may use every layer up to TopMetal1.
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $layout_dir/reports/congestion.rpt -verbose

# ANTENNAS, SLEW AND TIMING
# The placement's estimate misses detours around the crowded channels between the coefficient
# macros, where a small gate's net reached 2.9 ns of slew on the extracted chip, so slew and load
# are repaired again on the global routes, with a margin.
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SCAN-MODE HOLD
read_scan_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $layout_dir/reports/congestion_final.rpt

estimate_parasitics -global_routing
report_scenes
report_checks -path_delay max -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/4_groute_setup.rpt
report_checks -path_delay min -scenes $corners -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/4_groute_hold.rpt
report_checks -path_delay min -scenes [lmap corner $corners {string cat scan_ $corner}] -group_path_count 10 -sort_by_slack -fields {slew cap fanout} > $layout_dir/reports/4_groute_scan_hold.rpt

write_guides $layout_dir/4_1_groute.guide
write_stage 4_1_groute
