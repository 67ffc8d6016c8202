# FREE SITES
# New cells go into the free sites of the routed rows. Fill counts as free: the fill cells under a
# new cell are taken out, and the gaps they leave are filled again at the end of the stage.

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc read_rows {block} {
  set ::eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::eco_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ::eco_rows [lsort -integer -index 0 $::eco_rows]
  set ::eco_row_height [expr {[lindex $::eco_rows 0 1] - [lindex $::eco_rows 0 0]}]

  # Occupied spans of each row, from every placed cell but fill, the macros' halos and the blockages
  array unset ::eco_used
  array unset ::eco_fill
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_fill $inst]} {
      lappend ::eco_fill([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
      continue
    }
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach row $::eco_rows {
      lassign $row row_y0 row_y1
      if {$row_y0 >= $y1} {
        break
      }
      if {$row_y1 > $y0} {
        lappend ::eco_used($row_y0) [list $x0 $x1]
      }
    }
  }
}

# Gaps of a row that are at least WIDTH wide, as {x0 x1}
proc row_gaps {row width} {
  lassign $row y0 y1 row_x0 row_x1
  set spans [expr {[info exists ::eco_used($y0)] ? [lsort -integer -index 0 $::eco_used($y0)] : {}}]
  set gaps {}
  set x $row_x0
  foreach span $spans {
    lassign $span span_x0 span_x1
    set span_x0 [expr {min($span_x0, $row_x1)}]
    if {$span_x0 - $x >= $width} {
      lappend gaps [list $x $span_x0]
    }
    set x [expr {max($x, $span_x1)}]
  }
  if {$row_x1 - $x >= $width} {
    lappend gaps [list $x $row_x1]
  }
  return $gaps
}

# Places INST in the free site nearest to X Y, within RADIUS, and takes out the fill under it.
proc place_in_free_site {block inst x y radius} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::eco_rows {
    lassign $row y0 y1 row_x0 row_x1 site orient
    set dy [expr {abs($y0 - $y)}]
    if {$dy > $radius} {
      continue
    }
    foreach gap [row_gaps $row $width] {
      lassign $gap gap_x0 gap_x1
      set site_x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      set site_x [expr {min(max($site_x, $gap_x0), $gap_x1 - $width)}]
      set site_x [expr {$row_x0 + (($site_x - $row_x0 + $site - 1) / $site) * $site}]
      if {$site_x + $width > $gap_x1} {
        continue
      }
      set cost [expr {abs($site_x - $x) + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $site_x $y0 $orient]
      }
    }
  }
  if {$best eq {}} {
    error "no free site for [$inst getName] within $radius of $x $y"
  }
  lassign $best cost site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  lappend ::eco_used($site_y) [list $site_x [expr {$site_x + $width}]]

  set kept {}
  foreach fill [expr {[info exists ::eco_fill($site_y)] ? $::eco_fill($site_y) : {}}] {
    lassign $fill fill_x0 fill_x1 name
    if {$fill_x1 > $site_x && $fill_x0 < $site_x + $width} {
      odb::dbInst_destroy [$block findInst $name]
      incr ::eco_fill_removed
    } else {
      lappend kept $fill
    }
  }
  set ::eco_fill($site_y) $kept
  return $cost
}

# NETS
# A pin that the patch joins to an existing signal takes the copy of it, through the buffers of
# the database, whose driver lies nearest and whose fanout has room. A clock pin takes a net
# that already clocks registers, so that the new register sits at the leaves of the tree.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc nearest_copy {net x y clock} {
  set candidates [list $net]
  set best {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set candidate [lindex $candidates $index]
    set leaf 0
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[output_of $inst] getNet]
        if {$output ne "NULL" && [lsearch -exact $candidates $output] < 0} {
          lappend candidates $output
        }
      }
      if {[is_register_clock $iterm]} {
        set leaf 1
      }
    }
    if {[load_count $candidate] >= $::env(ECO_MAX_FANOUT) || ($clock && !$leaf)} {
      continue
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  if {$best eq {}} {
    error "no copy of [$net getName] with room for one more load"
  }
  return [lindex $best 1]
}
