# SPARE CELLS
# Clusters of the cells that metal fixes use go on a grid over the core, where logic lies around
# the grid point, ahead of legalization, which finds their sites. Their inputs are tied low and
# their outputs left open. The spare register's clock is tied low too, so it stays off the clock
# tree and off the scan chains. The register is not kept from optimization like the rest, because
# the tree builder stops on a kept register.
set pitch [expr {int($::env(SPARE_PITCH) * 1000)}]
set reach [expr {int($::env(SPARE_REACH) * 1000)}]

array unset logic_count
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr logic_count([expr {$x / $reach}],[expr {$y / $reach}])
}

proc logic_near {x y} {
  set count 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $::reach + $dx}],[expr {$y / $::reach + $dy}]
      if {[info exists ::logic_count($key)]} {
        incr count $::logic_count($key)
      }
    }
  }
  return $count
}

set tie [[ord::get_db] findMaster sg13g2_tielo]
set clusters 0
set spares 0
array unset spare_kinds
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[logic_near $x $y] < $::env(SPARE_NEIGHBOURS)} {
      continue
    }
    set prefix [format "spare_%02d" $clusters]
    set inputs {}
    set cluster {}
    set index 0
    foreach master_name $::env(SPARE_CELLS) {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cluster $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      incr spare_kinds($master_name)
      incr spares
      incr index
    }

    # One tie cell for every few inputs, within the fanout limit
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
      set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie_$tie_index]
      $tie_inst setLocation $x $y
      $tie_inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
      [output_of $tie_inst] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend cluster $tie_inst $net
      incr tie_index
    }
    foreach object $cluster {
      if {[$object getObjectType] ne "dbInst" || [$object findITerm CLK] eq "NULL"} {
        $object setDoNotTouch 1
      }
    }
    incr clusters
  }
}
puts "spares: $clusters clusters, $spares spare cells"
foreach kind [lsort [array names spare_kinds]] {
  puts [format "spares: %-18s %4d" $kind $spare_kinds($kind)]
}
