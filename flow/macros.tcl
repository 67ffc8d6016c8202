# MACROS
# Positions are taken from the core's corners. The line memories fill the north-east in three rows
# of two, one detector a row, so that each bank is a column of the readout. The upper two rows face
# the accumulator channel, which holds the first two accumulators and the readout opposite the
# host pads. The third row faces south onto the band of the third accumulator, above the front
# end. There the second and third coefficient macros lie side by side on the south band, pins up,
# and the first lies above the second, pins down, with filters 1 and 2 between the two.

set site_width 0.48
set row_height 3.78

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  if {$direction eq "down"} {
    return [expr {floor($steps + 1e-6) * $step}]
  }
  return [expr {ceil($steps - 1e-6) * $step}]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc detector_of {inst} {
  if {![regexp {gen_detector\\?\[(\d+)\\?\]} [$inst getName] -> detector]} {
    error "macro [$inst getName] belongs to no detector"
  }
  return $detector
}

proc bank_of {inst} {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "line memory [$inst getName] has no bank index"
  }
  return $bank
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set line_master [[ord::get_db] findMaster $line_macro]
set coef_master [[ord::get_db] findMaster $coef_macro]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set coef_width [ord::dbu_to_microns [$coef_master getWidth]]
set coef_height [ord::dbu_to_microns [$coef_master getHeight]]

# LINE MEMORIES
set row_y(0) [snap [expr {$core_height - $::env(NORTH_BAND) - $line_height}] $row_height down]
set row_y(1) [snap [expr {$row_y(0) - $::env(ACCUMULATOR_CHANNEL) - $line_height}] $row_height down]
set row_y(2) [snap [expr {$row_y(1) - $::env(LINE_BACK_CHANNEL) - $line_height}] $row_height down]
set row_orient {R0 MX R0}
set east_x [snap [expr {$core_width - $::env(LINE_EAST_OFFSET) - $line_width}] $site_width down]
set west_x [snap [expr {$east_x - $::env(LINE_CHANNEL) - $line_width}] $site_width down]
set column_x [list $west_x $east_x]

set line_macros [macros_of $block $line_macro]
if {[llength $line_macros] != 6} {
  error "expected 6 line memories, found [llength $line_macros]"
}
foreach inst $line_macros {
  set detector [detector_of $inst]
  place_at $inst [expr {$core_x + [lindex $column_x [bank_of $inst]]}] [expr {$core_y + $row_y($detector)}] \
    [lindex $row_orient $detector]
}

# COEFFICIENT MEMORIES
set coef_east_x [snap [expr {$core_width - $::env(COEF_EAST_OFFSET) - $coef_width}] $site_width down]
set coef_west_x [snap [expr {$coef_east_x - $::env(MACRO_CHANNEL) - $coef_width}] $site_width down]
set coef_lower_y [snap $::env(SOUTH_BAND) $row_height up]
set coef_upper_y [snap [expr {$row_y(2) - $::env(ACCUMULATOR_BAND) - $coef_height}] $row_height down]
if {$coef_west_x < $::env(COEF_WEST_OFFSET)} {
  error "the coefficient macros leave [format %.0f $coef_west_x] um at the west edge"
}
if {$coef_upper_y - $coef_lower_y - $coef_height < 2 * $::env(COEF_CHANNEL)} {
  error "no room for the filters between the coefficient macros"
}

set coef_macros [macros_of $block $coef_macro]
if {[llength $coef_macros] != 3} {
  error "expected 3 coefficient memories, found [llength $coef_macros]"
}
foreach inst $coef_macros {
  switch [detector_of $inst] {
    0 { place_at $inst [expr {$core_x + $coef_west_x}] [expr {$core_y + $coef_upper_y}] R0 }
    1 { place_at $inst [expr {$core_x + $coef_west_x}] [expr {$core_y + $coef_lower_y}] MX }
    2 { place_at $inst [expr {$core_x + $coef_east_x}] [expr {$core_y + $coef_lower_y}] MX }
  }
}

# ROWS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# CHANNELS
# The gaps between macros take wires, not cells. Cells in front of the pins are thinned out to
# leave the pins reachable, but the registers that take the read data still fit there.
proc core_box {x1 y1 x2 y2} {
  global core_x core_y
  return [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}

foreach detector {0 1 2} {
  create_blockage -soft -region [core_box [expr {$west_x + $line_width}] $row_y($detector) $east_x \
    [expr {$row_y($detector) + $line_height}]]
}
create_blockage -soft -region [core_box $west_x [expr {$row_y(2) + $line_height}] [expr {$east_x + $line_width}] $row_y(1)]
create_blockage -soft -region [core_box [expr {$coef_west_x + $coef_width}] $coef_lower_y $coef_east_x \
  [expr {$coef_lower_y + $coef_height}]]

set pin_keepout $::env(PIN_KEEPOUT)
foreach inst [concat $line_macros $coef_macros] {
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set y2 [ord::dbu_to_microns [$box yMin]]
    set y1 [expr {$y2 - $pin_keepout}]
  } else {
    set y1 [ord::dbu_to_microns [$box yMax]]
    set y2 [expr {$y1 + $pin_keepout}]
  }
  create_blockage -max_density 50 -region [list $x1 $y1 $x2 $y2]
}

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
