# HOLD ON THE NEW PATHS
# Only the endpoints that the patch made are looked at. One that is short of the margin gets a
# delay cell before its pin, placed in a free site beside it.
estimate_parasitics -placement
set delay_cells 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $::env(HOLD_MARGIN)} {
      continue
    }
    set buffer hold_eco_$delay_cells
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -buffer_name $buffer -net_name ${buffer}_net
    lassign [$iterm getAvgXY] found x y
    place_in_free_site $block [$block findInst $buffer] $x $y $::eco_radius
    foreach buffer_iterm [[$block findInst $buffer] getITerms] {
      touch [$buffer_iterm getNet]
    }
    puts [format "ECO: delay cell before %s/%s, hold slack %.3f ns" $name [[$iterm getMTerm] getName] $slack]
    incr delay_cells
  }
}
puts "ECO hold: $delay_cells delay cells"

# FILL
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The rest of the chip keeps its routing.
set destroyed 0
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO routing: [dict size $::eco_touched] nets touched, $destroyed wires taken up"
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/reports/eco_antenna.rpt
puts "antenna violations after the ECO route: [ant::antenna_violation_count]"
check_wiring
