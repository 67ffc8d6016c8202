source flow/setup.tcl
load_design $::env(LAYOUT_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(LAYOUT_REPORT_SPEF)
set corner [lindex $corners 0]

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Registers whose D pin a pad reaches through buffers and delay cells.
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[registers_after [[output_of $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# The register that drives a pad through buffers and the test mux's functional input.
proc register_before {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [expr {[string match sg13g2_mux2* [[$inst getMaster] getName]] ? "A0" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
  }
  return ""
}

# SINK GROUPS
set group_of {}
foreach port [get_ports {adc_d*}] {
  foreach inst [registers_after [[[pad_of $block [get_full_name $port]] findITerm p2c] getNet]] {
    dict set group_of [$inst getName] adc_port
  }
}
foreach port [get_ports {host_data* host_valid}] {
  set inst [register_before [[[pad_of $block [get_full_name $port]] findITerm c2p] getNet]]
  if {$inst ne ""} {
    dict set group_of [$inst getName] host_port
  }
}

# Arrivals count from the clock pad's bond pin, so the board's driver model stays out.
set clock_pad [pad_of $block adc_clk]
set pad_arrival [get_property [lindex [get_pins [$clock_pad getName]/pad] 0] arrival_max_rise]
# Spare registers have their clock tied low and are no sinks.
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 1
  }
  return [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}

set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $coef_macro} {
    lappend sinks [list macro_64x64 [$inst getName]/A_CLK [$inst getName]]
    lappend sinks [list macro_64x64 [$inst getName]/A_BIST_CLK [$inst getName]]
  } elseif {$master eq $line_macro} {
    lappend sinks [list macro_1024x64 [$inst getName]/A_CLK [$inst getName]]
    lappend sinks [list macro_1024x64 [$inst getName]/A_BIST_CLK [$inst getName]]
  } elseif {[string match sg13g2_*dfr* $master] && ![is_tied [$inst findITerm CLK]]} {
    set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : "core_flops"}]
    lappend sinks [list $group [$inst getName]/CLK [$inst getName]]
  }
}

# HOLD BUFFERS
# Each delay cell or buffer that hold repair added is charged to the group of the register or
# macro that its output reaches. The macros' BIST inputs are also counted apart.
proc endpoint_of {inst} {
  set net [[output_of $inst] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] || [is_buffer $load]} {
        set next $load
      } else {
        return $iterm
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [[output_of $next] getNet]
  }
  return ""
}

set hold_area [dict create]
set bist_hold_area [dict create macro_64x64 0 macro_1024x64 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set endpoint_pin [endpoint_of $inst]
  set group other
  if {$endpoint_pin ne ""} {
    set endpoint [$endpoint_pin getInst]
    set master_name [[$endpoint getMaster] getName]
    if {$master_name in [list $coef_macro $line_macro]} {
      set group [expr {$master_name eq $coef_macro ? "macro_64x64" : "macro_1024x64"}]
      if {[string match A_BIST_* [[$endpoint_pin getMTerm] getName]]} {
        dict set bist_hold_area $group [expr {[dict get $bist_hold_area $group] + $area}]
      }
    } elseif {[dict exists $group_of [$endpoint getName]]} {
      set group [dict get $group_of [$endpoint getName]]
    } elseif {[$endpoint findITerm SCD] ne "NULL"} {
      set group core_flops
    }
  }
  set before [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0}]
  dict set hold_area $group [expr {$before + $area}]
}

# ARRIVALS AND HOLD SLACK
set groups {adc_port host_port macro_64x64 macro_1024x64 core_flops}
foreach group $groups {
  set arrivals($group) {}
  set hold($group) {}
  set setup($group) {}
}
set all_arrivals {}
set pin_arrival [dict create]
foreach sink $sinks {
  lassign $sink group pin_name inst_name
  set pin [get_pins $pin_name]
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} {
    continue
  }
  set arrival [expr {$arrival - $pad_arrival}]
  dict set pin_arrival $pin_name $arrival
  lappend arrivals($group) $arrival
  lappend all_arrivals $arrival
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK A_CLK A_BIST_CLK}} {
      set slack [get_property [get_pins [$iterm getName]] slack_min]
      if {$slack ne "" && $slack < 1e9} {
        lappend hold($group) $slack
      }
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {$slack ne "" && $slack < 1e9} {
        lappend setup($group) $slack
      }
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set flop_mean [mean [concat $arrivals(core_flops) $arrivals(adc_port) $arrivals(host_port)]]
set report [open $::env(LAYOUT_REPORT_FILE) w]
set commit [expr {[info exists ::env(LAYOUT_REPORT_COMMIT)] ? $::env(LAYOUT_REPORT_COMMIT) : "unknown"}]
puts $report "Generated by flow/clock_report.tcl from the routed database of commit $commit."
puts $report "Clock core_clk at the $corner corner on the hand-off SPEF, arrivals from the adc_clk pad."
puts $report ""
puts $report [format "%-14s %6s %9s %9s %9s %9s %10s %10s %10s" group sinks "min ns" "max ns" "mean ns" "skew ns" "setup ns" "hold ns" "hold um2"]
foreach group $groups {
  set values $arrivals($group)
  if {[llength $values] == 0} {
    puts $report [format "%-14s %6d" $group 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst_hold -
  if {[llength $hold($group)]} {
    set worst_hold [format %.3f [tcl::mathfunc::min {*}$hold($group)]]
  }
  set worst_setup -
  if {[llength $setup($group)]} {
    set worst_setup [format %.3f [tcl::mathfunc::min {*}$setup($group)]]
  }
  set area [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0}]
  puts $report [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f %10s %10s %10.0f" $group [llength $values] $low $high [mean $values] \
    [expr {$high - $low}] $worst_setup $worst_hold $area]
}
set low [tcl::mathfunc::min {*}$all_arrivals]
set high [tcl::mathfunc::max {*}$all_arrivals]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_area]]
set hold_share [expr {100.0 * $hold_total / $cell_area}]
set leads {}
puts $report ""
puts $report [format "insertion delay, pad to the latest sink: %.3f ns" $high]
puts $report [format "skew over every core_clk sink: %.3f ns" [expr {$high - $low}]]
foreach group {macro_64x64 macro_1024x64} {
  if {[llength $arrivals($group)]} {
    dict set leads $group [expr {$flop_mean - [mean $arrivals($group)]}]
    puts $report [format "%s lead on the flop mean: %.3f ns" $group [dict get $leads $group]]
  }
}
puts $report [format "hold buffers: %.0f um2, %.2f%% of standard-cell area (%.0f um2)" $hold_total $hold_share $cell_area]
puts $report [format "hold buffers on the macros' BIST inputs, within their groups: macro_64x64 %.0f um2, macro_1024x64 %.0f um2" \
  [dict get $bist_hold_area macro_64x64] [dict get $bist_hold_area macro_1024x64]]
puts $report [format "hold buffers ahead of logic or ports, in no group: %.0f um2" \
  [expr {[dict exists $hold_area other] ? [dict get $hold_area other] : 0}]]

# MACRO CLOCK PINS
# Both clock pins of a macro share one net; the macro selects between them, so they must arrive
# together.
set pin_difference_limit 0.020
set pin_differences {}
puts $report ""
puts $report [format "%-66s %10s %13s %14s" macro "A_CLK ns" "A_BIST_CLK ns" "difference ps"]
foreach sink $sinks {
  lassign $sink group pin_name inst_name
  if {![string match */A_CLK $pin_name]} {
    continue
  }
  set bist_pin $inst_name/A_BIST_CLK
  if {![dict exists $pin_arrival $pin_name] || ![dict exists $pin_arrival $bist_pin]} {
    error "no arrival at both clock pins of $inst_name"
  }
  set difference [expr {abs([dict get $pin_arrival $bist_pin] - [dict get $pin_arrival $pin_name])}]
  # The database escapes the brackets of generate names; the tables and the JSON copy do not.
  set macro_name [string map {\\ {}} $inst_name]
  lappend pin_differences $macro_name $difference
  puts $report [format "%-66s %10.3f %13.3f %14.1f" $macro_name [dict get $pin_arrival $pin_name] \
    [dict get $pin_arrival $bist_pin] [expr {1000.0 * $difference}]]
}
set pin_difference_max [tcl::mathfunc::max {*}[dict values $pin_differences]]
puts $report [format "largest difference between a macro's clock pins: %.1f ps (limit %.0f ps)" \
  [expr {1000.0 * $pin_difference_max}] [expr {1000.0 * $pin_difference_limit}]]
close $report
puts [read [open $::env(LAYOUT_REPORT_FILE)]]

# MACHINE-READABLE COPY
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set hold_limit $::env(HOLD_BUFFER_LIMIT)
set pass [expr {$high <= $insertion_limit && $high - $low <= $skew_limit && $hold_share < $hold_limit \
  && $pin_difference_max <= $pin_difference_limit}]
set rows {}
foreach group $groups {
  set values $arrivals($group)
  if {[llength $values] == 0} {
    continue
  }
  set worst_hold [expr {[llength $hold($group)] ? [format %.4f [tcl::mathfunc::min {*}$hold($group)]] : "null"}]
  set worst_setup [expr {[llength $setup($group)] ? [format %.4f [tcl::mathfunc::min {*}$setup($group)]] : "null"}]
  set area [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0}]
  lappend rows [format {    "%s": {"sinks": %d, "min_ns": %.4f, "max_ns": %.4f, "mean_ns": %.4f, "skew_ns": %.4f, "worst_setup_ns": %s, "worst_hold_ns": %s, "hold_buffer_um2": %.1f}} \
    $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst_setup $worst_hold $area]
}
set json [open [file rootname $::env(LAYOUT_REPORT_FILE)].json w]
puts $json "{"
puts $json "  \"clock\": \"core_clk\", \"corner\": \"$corner\", \"layout\": \"[file tail $::env(LAYOUT_REPORT_ODB)]\","
puts $json [format {  "insertion_ns": %.4f, "skew_ns": %.4f, "hold_buffer_um2": %.1f, "cell_um2": %.1f, "hold_buffer_percent": %.3f,} \
  $high [expr {$high - $low}] $hold_total $cell_area $hold_share]
puts $json [format {  "sram_lead_ns": {%s},} [join [lmap {group lead} $leads {format {"%s": %.4f} $group $lead}] ", "]]
puts $json [format {  "bist_hold_buffer_um2": {"macro_64x64": %.1f, "macro_1024x64": %.1f},} \
  [dict get $bist_hold_area macro_64x64] [dict get $bist_hold_area macro_1024x64]]
puts $json [format {  "pin_difference_ns": {%s}, "pin_difference_max_ns": %.4f,} \
  [join [lmap {name value} $pin_differences {format {"%s": %.4f} $name $value}] ", "] $pin_difference_max]
puts $json [format {  "limits": {"insertion_ns": %s, "skew_ns": %s, "hold_buffer_percent": %s, "pin_difference_ns": %s},} \
  $insertion_limit $skew_limit $hold_limit $pin_difference_limit]
puts $json "  \"pass\": [expr {$pass ? "true" : "false"}],"
puts $json "  \"groups\": {"
puts $json [join $rows ",\n"]
puts $json "  }"
puts $json "}"
close $json
