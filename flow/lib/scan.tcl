proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    return SDFH${drive}_$flavour
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# the twin has two more pins, which odb will not swap in place, so each flop
# is rebuilt under its own name with its nets carried over.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  return $count
}

# follows a clock pin back through buffers, and clock gates unless told not
# to, to its port
proc clock_root {iterm {through_gates 1}} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && ($name eq "A" || ($name eq "CLK" && $through_gates))} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# chains are given as {clock scan_in scan_out}. The flops of each clock are
# ordered along a serpentine of horizontal bands and cut into equal chains,
# with synchronizer first stages moved to the front so that no chain ends on one.
proc stitch_scan_chains {chains first_stage_patterns {band 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band_dbu [expr {int($band * $dbu)}]

  foreach chain $chains {
    dict lappend chains_of [lindex $chain 0] $chain
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
      error "scan flop [$inst getName] on clock '$clock' has no chain"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    set first 1
    foreach pattern $first_stage_patterns {
      if {[string match $pattern [$inst getName]]} {
        set first 0
      }
    }
    dict lappend flops_of $clock [list $first $row $x $inst]
  }

  foreach clock [dict keys $chains_of] {
    set flops [lsort -integer -index 2 [dict get $flops_of $clock]]
    set flops [lsort -integer -index 1 $flops]
    set domain_chains [dict get $chains_of $clock]
    set count [llength $domain_chains]
    set total [llength $flops]
    set start 0
    foreach chain $domain_chains index [lsearch -all $domain_chains *] {
      lassign $chain - scan_in scan_out
      set end [expr {($index + 1) * $total / $count}]
      set members [lsort -integer -index 0 [lrange $flops $start [expr {$end - 1}]]]
      set start $end
      if {[llength $members] == 0} {
        error "chain $scan_in has no flops"
      }

      # A spare flop never ends a chain: an ECO that takes it would then
      # drive the scan output, and its cluster may lie far from the pin.
      for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
        if {![string match spare_* [[lindex $members $tail 3] getName]]} {
          break
        }
      }
      if {$tail < 0} {
        error "chain $scan_in holds only spare flops"
      }
      set members [list {*}[lreplace $members $tail $tail] [lindex $members $tail]]
      set previous [port_net $block $scan_in]
      foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
      }
      set out_port [$block findBTerm $scan_out]
      set tie [$out_port getNet]
      if {$tie ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie getBTerms]] == 0 && [$tie getITermCount] <= 1} {
          foreach pin [$tie getITerms] {
            odb::dbInst_destroy [$pin getInst]
          }
          odb::dbNet_destroy $tie
        }
      }
      $out_port connect $previous
      puts "scan: chain $scan_in to $scan_out, [llength $members] flops on $clock"
    }
  }
}

# Once the tree is built, each clock's flops are chained leaf by leaf: the
# leaves in a serpentine of their centres, the flops of a leaf in a serpentine
# of their own. A hop between flops of one leaf meets hold unbuffered, where
# one between leaves needed a hold buffer one time in three.
proc chain_flops {net} {
  set flops {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend flops [$pin getInst]
    }
  }
  return $flops
}

proc serpentine_key {x y band_dbu} {
  set row [expr {$y / $band_dbu}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc restitch_by_leaf {chains first_stage_patterns {band 10.0}} {
  set block [ord::get_db_block]
  set band_dbu [expr {int($band * [$block getDefUnits])}]

  # each chain's head net, behind the scan_in port and its buffer, and its
  # last flop
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    while {[llength [chain_flops $net]] == 0} {
      set next "NULL"
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "A"} {
          set next [[[$pin getInst] findITerm Y] getNet]
        }
      }
      if {$next eq "NULL"} {
        error "no scan flop behind $scan_in"
      }
      set net $next
    }

    # Each chain keeps its last flop, which placement pulled toward scan_out,
    # and the path from it to the pin. Ending in leaf order put the last flop up
    # to 216 um from its pin, on a path that the port budget times at 1 GHz.
    set tail [[$block findBTerm $scan_out] getNet]
    while 1 {
      set driver ""
      foreach pin [$tail getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ([$driver findITerm SI] eq "NULL" && [$driver findITerm A] eq "NULL")} {
        error "chain $scan_in does not end at a scan flop or buffer before $scan_out"
      }
      if {[$driver findITerm SI] ne "NULL"} {
        break
      }
      set tail [[$driver findITerm A] getNet]
    }
    dict set head_of $scan_in $net
    dict set last_of $scan_in [$driver getName]
    dict lappend chains_of $clock $chain
  }

  # flops of each leaf net, keyed by the leaf's centre and their own place
  set last_flops [dict values $last_of]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst getName] in $last_flops} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaves_of $clock $leaf
    dict lappend members_of $leaf [list $x $y $inst]
  }
  foreach clock [dict keys $chains_of] {
    set keyed {}
    foreach leaf [lsort -unique [dict get $leaves_of $clock]] {
      set members [dict get $members_of $leaf]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set centre [serpentine_key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $band_dbu]
      foreach member $members {
        lassign $member x y inst
        set first 1
        foreach pattern $first_stage_patterns {
          if {[string match $pattern [$inst getName]]} {
            set first 0
          }
        }
        lappend keyed [list $first {*}$centre [$leaf getName] {*}[serpentine_key $x $y $band_dbu] $inst]
      }
    }
    set ordered [lsort -integer -index 5 $keyed]
    set ordered [lsort -integer -index 4 $ordered]
    set ordered [lsort -index 3 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set domain_chains [dict get $chains_of $clock]
    set count [llength $domain_chains]
    set total [llength $ordered]
    set start 0
    set hops 0
    foreach chain $domain_chains index [lsearch -all $domain_chains *] {
      lassign $chain - scan_in scan_out
      set end [expr {($index + 1) * $total / $count}]
      set members [lsort -integer -index 0 [lrange $ordered $start [expr {$end - 1}]]]
      set start $end
      set last [$block findInst [dict get $last_of $scan_in]]
      lappend members [list 1 0 0 [[[$last findITerm CLK] getNet] getName] 0 0 $last]
      set previous [dict get $head_of $scan_in]
      set previous_leaf ""
      foreach member $members {
        set inst [lindex $member end]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $block $inst]
        if {[lindex $member 3] ne $previous_leaf} {
          incr hops
        }
        set previous_leaf [lindex $member 3]
      }
      puts "scan: chain $scan_in to $scan_out restitched, [llength $members] flops on $clock"
    }
    puts "scan: $hops leaf changes along the chains of $clock"
  }

  # buffers that served only the old hops
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "scan: $removed buffers left without a load removed"
}
