# tool-specific tree options come from a hook, when the make include names one
proc tree_options {skew} {
  return {}
}
proc even_clock_tree {skew} {
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Memory clock pins are taken off the net while the tree is built, so that
# the builder does not give them a macro tree of their own.
proc detach_memory_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm $pin_name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend detached [list $pin [$pin getNet]]
        $pin disconnect
      }
    }
  }
  return $detached
}

# Each memory gets a buffer of its own beside its clock pin, at the level of
# the leaf buffer of the nearest ungated register. Its pin load (25 fF) would
# slow that leaf's registers too.
proc attach_memory_clocks {detached master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach entry $detached {
    lassign $entry pin root
    lassign [$pin getAvgXY] - px py
    set root_port [lindex [$root getBTerms] 0]
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
      }
      if {[clock_root $clock 0] ne [$root_port getName]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best eq ""} {
      error "no register near [[$pin getInst] getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set driver ""
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set name "[[$pin getInst] getName]_clock"
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $pin connect $net
    $copy setLocation $px $py
    $copy setPlacementStatus PLACED
    puts [format "clock: [[$pin getInst] getName] buffered beside [$driver getName], its register %.1f um away" \
      [expr {$best_distance / double($dbu)}]]
  }
}

# A tree whose spread fits its window but starts early gets one delay cell
# at its root, the first of the candidates that brings it inside.
proc center_insertion {clock limits candidates} {
  lassign $limits low high
  lassign [insertion_range $clock] earliest latest
  if {$earliest >= $low || $latest - $earliest > $high - $low} {
    return
  }
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set source [$port getNet]
  set loads [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  lassign [[lindex $loads 0] getAvgXY] - x y
  foreach master_name $candidates {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${clock}_root_delay"]
    set net [odb::dbNet_create $block "${clock}_root_delay"]
    $net setSigType CLOCK
    foreach pin $loads {
      $pin connect $net
    }
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    lassign [insertion_range $clock] earliest latest
    if {$earliest >= $low && $latest <= $high} {
      puts [format "clock: $master_name at the root of $clock moves it to %.1f to %.1f ps" $earliest $latest]
      return
    }
    foreach pin $loads {
      $pin connect $source
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
}
