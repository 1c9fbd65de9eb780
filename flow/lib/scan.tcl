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
