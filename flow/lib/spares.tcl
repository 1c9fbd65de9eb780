# Spare cells: clusters of a fixed mix, spread evenly over the free core.
# Gates and ties are dont_touch from the start. Flops stay free until the tree
# is built, since the tree builder stops on a dont_touch sink, and are made
# dont_touch afterwards (protect_spare_flops). Their scan inputs stay open
# until the chains are stitched again by leaf.

proc spare_sites {pitch halo} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set step [expr {int($pitch * $dbu)}]
  set margin [expr {int($halo * $dbu)}]
  set sites {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax] - $margin} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - $margin} {incr x $step} {
      set free 1
      foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

proc nearest_centre {site centres} {
  lassign $site x y
  set best 0
  set best_distance -1
  foreach centre $centres index [lsearch -all $centres *] {
    lassign $centre cx cy
    set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# k-means over the free sites, seeded by farthest points, so that each
# cluster serves an equal share of the area where cells can stand
proc spare_centres {count pitch halo} {
  set sites [spare_sites $pitch $halo]
  if {[llength $sites] < $count} {
    error "spares: only [llength $sites] free sites for $count clusters"
  }
  set centres [list [lindex $sites [expr {[llength $sites] / 2}]]]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach site $sites {
      set distance [lindex [nearest_centre $site $centres] 1]
      if {$distance > $far_distance} {
        set far $site
        set far_distance $distance
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach site $sites {
      set index [lindex [nearest_centre $site $centres] 0]
      lassign [lindex $sums $index] sx sy n
      lset sums $index [list [expr {$sx + [lindex $site 0]}] [expr {$sy + [lindex $site 1]}] [expr {$n + 1}]]
    }
    set moved {}
    foreach sum $sums {
      lassign $sum sx sy n
      set mean [list [expr {$sx / $n}] [expr {$sy / $n}]]
      # snapped to the nearest free site
      set best ""
      set best_distance -1
      foreach site $sites {
        set distance [expr {([lindex $site 0] - [lindex $mean 0]) ** 2 + ([lindex $site 1] - [lindex $mean 1]) ** 2}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $site
          set best_distance $distance
        }
      }
      lappend moved $best
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

proc create_spare_cells {clusters mix clock_port enable_port {pitch 2.0} {halo 3.0} {tie_pins 12}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_height [expr {int(0.27 * $dbu)}]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [port_net $block $enable_port]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

  set created {}
  foreach centre [spare_centres $clusters $pitch $halo] cluster [lsearch -all [lrepeat $clusters x] x] {
    lassign $centre cx cy
    set x $cx
    set y $cy
    set tag [format %02d $cluster]
    set tie_net ""
    set tie_load $tie_pins
    set ties 0
    foreach entry $mix {
      lassign $entry master_name number
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set short [lindex [split $master_name _] 0]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master "spare_${tag}_${short}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        if {$x - $cx > 6 * $dbu} {
          set x $cx
          incr y $row_height
        }
        foreach pin [$inst getITerms] {
          set name [[$pin getMTerm] getName]
          if {[[$pin getMTerm] getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {$name eq "SI"} {
            continue
          } elseif {$name eq "CLK"} {
            $pin connect $clock_net
          } elseif {$name eq "SE"} {
            $pin connect $enable_net
          } else {
            if {$tie_load >= $tie_pins} {
              set tie [odb::dbInst_create $block $tie_master "spare_${tag}_tie_$ties"]
              $tie setLocation $x $y
              $tie setPlacementStatus PLACED
              set tie_net [odb::dbNet_create $block "spare_${tag}_tie_net_$ties"]
              [$tie findITerm L] connect $tie_net
              set_dont_touch [$tie getName]
              lappend created $tie
              set tie_load 0
              incr ties
            }
            $pin connect $tie_net
            incr tie_load
          }
        }
        if {[$inst findITerm SI] eq "NULL"} {
          set_dont_touch [$inst getName]
        }
        lappend created $inst
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  global_connect
  puts "spares: [llength $created] cells in $clusters clusters"
  return $created
}

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc protect_spare_flops {} {
  set flops [spare_flops]
  foreach inst $flops {
    set_dont_touch [$inst getName]
  }
  puts "spares: [llength $flops] flops made dont_touch"
}
