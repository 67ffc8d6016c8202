# FUNCTIONAL PATCH
# The cones of the changed registers and pad pins come from the resynthesized netlist through
# flow/eco_cones.py. Their cells are added, the pads whose master changed are swapped in place,
# and the cells that no longer drive anything are swept.
source $::env(ECO_CONES)

# Registers of the database by their name in the RTL
set register_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set register_of [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc database_inst {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set cut [string first "\$" $name]
  set register [string range $name 0 [expr {$cut - 1}]]
  if {$cut > 0 && [dict exists $::register_of $register]} {
    return [dict get $::register_of $register]
  }
  error "the patch names $name, which is not in the database"
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
    lappend ::eco_loosened $old
  }
  $iterm connect $net
  touch $net
}

# PADS
set swapped 0
foreach pad $eco_pads {
  lassign $pad name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "pad $name ($master_name) is missing"
  }
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  # The new master has a pin more, so the pad is made again at the same place under its name.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  dict for {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "pad $name: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  puts "ECO: pad $name swapped to $master_name"
  incr swapped
}

# NEW CELLS
set new_cells {}
foreach cell [concat $eco_registers $eco_cells] {
  lassign $cell name master_name connections
  if {[$block findInst $name] ne "NULL"} {
    error "the patch adds $name, which the database already has"
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $connections
}

# Nets of the patch's own signals
proc patch_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Where each new cell goes: the middle of what it connects to, new cells once placed. Clock and
# reset pins join trees that reach everywhere, so they do not pull.
read_rows $block
set ::eco_fill_removed 0
set located {}
proc boundary_location {block source} {
  lassign $source kind name pin
  if {$kind ne "pin"} {
    return {}
  }
  set inst [database_inst $block $name]
  if {![$inst isPlaced]} {
    return {}
  }
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}

set point_locations {}
foreach point $eco_points {
  lassign $point name pin source
  lassign [[[database_inst $block $name] findITerm $pin] getAvgXY] found x y
  lassign $source kind driver
  if {$kind eq "new" || [dict exists $new_cells $driver]} {
    dict lappend point_locations [expr {$kind eq "new" ? "net:$driver" : $driver}] [list $x $y]
  }
}

set unplaced [dict keys $new_cells]
while {[llength $unplaced] > 0} {
  set left {}
  foreach name $unplaced {
    set points [expr {[dict exists $point_locations $name] ? [dict get $point_locations $name] : {}}]
    foreach {pin source} [dict get $new_cells $name] {
      if {$pin in {CLK RESET_B}} {
        continue
      }
      lassign $source kind signal_name
      if {$kind eq "pin"} {
        if {[dict exists $new_cells $signal_name]} {
          if {[dict exists $located $signal_name]} {
            lappend points [dict get $located $signal_name]
          }
        } else {
          lappend points [boundary_location $block $source]
        }
        continue
      }
      # A new net: the cells at its other ends, and the points that it drives
      if {[dict exists $point_locations net:$signal_name]} {
        lappend points {*}[dict get $point_locations net:$signal_name]
      }
      dict for {other connections} $new_cells {
        if {$other ne $name && [dict exists $located $other]} {
          foreach {other_pin other_source} $connections {
            if {$other_source eq $source} {
              lappend points [dict get $located $other]
            }
          }
        }
      }
    }
    set points [lsearch -all -inline -not -exact $points {}]
    if {[llength $points] == 0} {
      lappend left $name
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set inst [$block findInst $name]
    set cost [place_in_free_site $block $inst $x $y $::eco_radius]
    lassign [$inst getLocation] placed_x placed_y
    dict set located $name [list $placed_x $placed_y]
    puts [format "ECO: %s (%s) at %.2f %.2f, %.2f um from the middle of its pins" $name \
      [[$inst getMaster] getName] [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] [expr {$cost / 1000.0}]]
  }
  if {[llength $left] == [llength $unplaced]} {
    error "new cells with nothing placed to go by: $left"
  }
  set unplaced $left
}

# CONNECTIONS
proc source_net {block source inst pin} {
  lassign $source kind name driver_pin
  if {$kind eq "new"} {
    return [patch_net $block $name]
  }
  set driver [database_inst $block $name]
  set net [[$driver findITerm $driver_pin] getNet]
  if {$net eq "NULL"} {
    set net [patch_net $block $name]
    [$driver findITerm $driver_pin] connect $net
    touch $net
    return $net
  }
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [nearest_copy $net $x $y [expr {$pin eq "CLK"}]]
}

set ::eco_loosened {}
dict for {name connections} $new_cells {
  set inst [$block findInst $name]
  foreach {pin source} $connections {
    set net [source_net $block $source $inst $pin]
    connect [$inst findITerm $pin] $net
    puts "ECO: $name/$pin on [$net getName]"
  }
}
foreach point $eco_points {
  lassign $point name pin source
  set inst [database_inst $block $name]
  set net [source_net $block $source $inst $pin]
  connect [$inst findITerm $pin] $net
  puts "ECO: $name/$pin on [$net getName]"
}

# DEAD CELLS
# A generated cell whose output no longer reaches anything goes, and its inputs are looked at next.
set removed 0
set loosened $::eco_loosened
while {[llength $loosened] > 0} {
  set net [lindex $loosened 0]
  set loosened [lrange $loosened 1 end]
  if {[load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || [string match sg13g2_*df* [[$inst getMaster] getName]] || [[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loosened [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  puts "ECO: swept [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
  incr removed
}
puts "ECO patch: [dict size $new_cells] cells added, $swapped pads swapped, $removed cells swept, $::eco_fill_removed fill cells taken out"
