source flow/setup.tcl
load_design $::env(SCAN_ECO_START)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_scan_mode

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {value} {
  return [format %.1f [expr {$value / 1000.0}]]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

# The driver of a net, past buffers, inverters and delay cells
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# CLOCK DOMAIN
# A register's clock is followed back to its pad. The SPI clock mux marks the SPI domain, and an
# odd count of inverters a falling edge.
proc clock_domain {inst} {
  set inversions 0
  set domain core
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [master_of $cell]
    if {[string match sg13g2_IOPad* $master]} {
      break
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set domain spi
      set net [[$cell findITerm A1] getNet]
    } else {
      error "clock of [$inst getName] passes [$cell getName] ($master)"
    }
  }
  return [expr {$inversions % 2 ? "$domain falling" : "$domain rising"}]
}

# STATUS REGISTER
set registers {}
foreach inst [$block getInsts] {
  if {[string match "$::env(SCAN_ECO_REGISTER)*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "[llength $registers] registers match $::env(SCAN_ECO_REGISTER)"
}
set register [lindex $registers 0]
if {[$register findITerm SCD] ne "NULL"} {
  error "[$register getName] is a scan flop already"
}
if {[clock_domain $register] ne "core rising"} {
  error "[$register getName] is clocked on [clock_domain $register]"
}
set register_at [center $register]
puts "ECO register: [$register getName] ([master_of $register]) at [microns [lindex $register_at 0]] [microns [lindex $register_at 1]] um"

# SPARE MULTIPLEXER
# A spare is free while every input hangs on a tie cell and its output is open.
proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![string match sg13g2_tie* [master_of [[$net getFirstOutput] getInst]]]} {
      return 0
    }
  }
  return 1
}

set mux NULL
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "sg13g2_mux2_1" || ![is_free_spare $inst]} {
    continue
  }
  set reach [distance [center $inst] $register_at]
  if {$mux eq "NULL" || $reach < $mux_reach} {
    set mux $inst
    set mux_reach $reach
  }
}
if {$mux eq "NULL"} {
  error "no free spare sg13g2_mux2_1"
}
set mux_at [center $mux]
puts "ECO multiplexer: [$mux getName] at [microns [lindex $mux_at 0]] [microns [lindex $mux_at 1]] um, [microns $mux_reach] um from the register"

# CHAINS
# Each chain is traced back from its scan output mux to its scan input pad. An element's scan
# input is SCD, or D for the lockup latch.
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [pad_of $block "adc_d3\[$chain\]"]
  set elements {}
  set net [[[$block findInst scan_out_mux_$chain] findITerm A1] getNet]
  while 1 {
    set inst [source_of $net]
    if {$inst eq "NULL"} {
      error "chain $chain breaks at [$net getName]"
    }
    if {$inst eq $scan_in} {
      break
    }
    set elements [linsert $elements 0 $inst]
    set scan_pin [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
    set net [[$inst findITerm $scan_pin] getNet]
    if {[llength $elements] > 10000} {
      error "chain $chain does not reach adc_d3\[$chain\]"
    }
  }
  lappend chains $elements
}
set lengths [lmap elements $chains {llength [lsearch -all -inline -not -glob [lmap inst $elements {master_of $inst}] sg13g2_dllrq*]}]
puts "ECO chains before: lengths $lengths"

# CHAIN SEGMENT
# The register goes between two neighbours of a chain, both rising-edge core flops, on a chain that
# stays within one flop of the others. Of those places, the one whose two new scan wires, from the
# driver of the next flop's scan input to the multiplexer and from the register to the next flop,
# are shortest together is taken.
set best {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set others [lreplace $lengths $chain $chain]
  set grown [concat $others [expr {[lindex $lengths $chain] + 1}]]
  if {[tcl::mathfunc::max {*}$grown] - [tcl::mathfunc::min {*}$grown] > 1} {
    continue
  }
  set elements [lindex $chains $chain]
  for {set position 1} {$position < [llength $elements]} {incr position} {
    set previous [lindex $elements [expr {$position - 1}]]
    set next [lindex $elements $position]
    if {[$previous findITerm SCD] eq "NULL" || [$next findITerm SCD] eq "NULL"} {
      continue
    }
    if {[clock_domain $previous] ne "core rising" || [clock_domain $next] ne "core rising"} {
      continue
    }
    set scan_net [[$next findITerm SCD] getNet]
    set driver [[$scan_net getFirstOutput] getInst]
    set cost [expr {[distance [center $driver] $mux_at] + [distance $register_at [center $next]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $position $previous $next $scan_net $driver]
    }
  }
}
if {$best eq ""} {
  error "no chain segment of rising-edge core flops"
}
lassign $best cost chain position previous next scan_net driver
puts "ECO chain: $chain, position $position of [lindex $lengths $chain], between [$previous getName] and [$next getName]"
puts "ECO scan wires: [$driver getName] to the multiplexer [microns [distance [center $driver] $mux_at]] um, register to [$next getName] [microns [distance $register_at [center $next]]] um"

# SCAN ENABLE
# The tree is walked from the pad, and its nets of scan_en's own polarity are tried nearest
# first. A net is kept if one more load leaves it within its fanout limit and adds no slew,
# capacitance or fanout violation at the placement estimate.
set scan_enable [pad_net $block scan_en p2c]
set pending [list [list $scan_enable 0]]
set candidates {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  set loads 0
  set nearest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend pending [list [[output_of $inst] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    }
    set reach [distance [center $inst] $mux_at]
    if {$nearest eq "" || $reach < $nearest} {
      set nearest $reach
    }
  }
  if {!$inverted && $nearest ne "" && $loads < $::env(ECO_MAX_FANOUT)} {
    lappend candidates [list $nearest $net $loads]
  }
}
puts "ECO scan enable: [llength $candidates] nets of the tree with room for a load"

proc electrical_violations {} {
  estimate_parasitics -placement
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# RELEASE THE TIES
set touched {}
foreach pin {A0 A1 S} {
  set iterm [$mux findITerm $pin]
  set tie_net [$iterm getNet]
  $tie_net setDoNotTouch 0
  $mux setDoNotTouch 0
  $iterm disconnect
  $tie_net setDoNotTouch 1
  dict set touched [$tie_net getName] tie
}

set before [electrical_violations]
puts "ECO electrical before: slew, capacitance, fanout violations $before"
set enable_net NULL
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate reach net loads
  [$mux findITerm S] connect $net
  set after [electrical_violations]
  if {[lindex $after 0] <= [lindex $before 0] && [lindex $after 1] <= [lindex $before 1] && [lindex $after 2] <= [lindex $before 2]} {
    set enable_net $net
    break
  }
  puts "ECO scan enable: [$net getName] rejected, violations $after"
  [$mux findITerm S] disconnect
}
if {$enable_net eq "NULL"} {
  error "no net of the scan enable tree can take the multiplexer"
}
dict set touched [$enable_net getName] enable
set enable_driver [[$enable_net getFirstOutput] getInst]
puts "ECO scan enable: [$enable_net getName] from [$enable_driver getName] ([master_of $enable_driver]), [expr {$loads + 1}] loads, nearest load [microns $reach] um from the multiplexer"

# REWIRING
# Functional D on A0, the chain on A1. The register then drives the next flop's scan input.
set register_d [$register findITerm D]
set function_net [$register_d getNet]
$register_d disconnect
[$mux findITerm A0] connect $function_net
dict set touched [$function_net getName] function

set mux_net [odb::dbNet_create $block "[$register getName]_scan_mux"]
if {$mux_net eq "NULL"} {
  error "net [$register getName]_scan_mux exists"
}
[$mux findITerm X] connect $mux_net
$register_d connect $mux_net
dict set touched [$mux_net getName] new

set next_scd [$next findITerm SCD]
$next_scd disconnect
[$mux findITerm A1] connect $scan_net
dict set touched [$scan_net getName] chain

set register_q [[$register findITerm Q] getNet]
$next_scd connect $register_q
dict set touched [$register_q getName] chain

set lengths [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
puts "ECO chains after: lengths $lengths"
puts "ECO electrical after: slew, capacitance, fanout violations [electrical_violations]"

set points [open $layout_dir/reports/scan_eco_points.txt w]
foreach {key inst} [list register $register multiplexer $mux previous $previous next $next] {
  puts $points [list $key [$inst getName]]
}
puts $points [list chain $chain]
puts $points [list enable [$enable_net getName]]
close $points

# NEW PATHS
# Placement estimates only. A path short of the hold margin stops the stage, since its delay would
# have to come from spare gates. Sign-off's extraction judges the routed paths.
foreach pin [list [$register getName]/D [$next getName]/SCD] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  puts [format "ECO estimate: %s setup %.3f ns, hold %.3f ns" $pin $setup $hold]
  if {$setup < 0 || $hold < $::env(HOLD_MARGIN)} {
    error "$pin misses setup or the hold margin of $::env(HOLD_MARGIN) ns"
  }
}

# SPARES LEFT
array unset free_spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [master_of $inst]] && [is_free_spare $inst]} {
    incr free_spares([master_of $inst])
  }
}
foreach kind [lsort [array names free_spares]] {
  puts [format "ECO spares left: %-18s %4d" $kind $free_spares($kind)]
}

# ROUTING
# Only the touched nets lose their wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO touched: $name ([dict get $touched $name])"
}
set report [open $layout_dir/reports/scan_eco_nets.txt w]
puts $report [join [dict keys $touched] \n]
close $report
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/scan_eco_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/reports/scan_eco_antenna.rpt
puts "ECO antenna violations: [ant::antenna_violation_count]"

write_stage 7_scan_eco
