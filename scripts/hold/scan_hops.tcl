# Each scan input's hop from the flop that drives it: the two flops' clock
# leaf nets, the distance between them, and the hold buffers on the way.
proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc write_scan_hops {path} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set table [open $path.part w]
  set count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    set net [$si getNet]
    set buffers 0
    set source ""
    while {$net ne "NULL" && $source eq ""} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [$net getBTerms] ne ""} {
        set source port
        break
      }
      if {[$driver findITerm SI] ne "NULL"} {
        set source $driver
        break
      }
      if {[string match hold* [$driver getName]]} {
        incr buffers
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq "port"} {
      continue
    }
    lassign [$inst getLocation] x1 y1
    lassign [$source getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    set same [expr {[leaf_net $inst] eq [leaf_net $source] ? 1 : 0}]
    puts $table [join [list [$inst getName] [$source getName] $same [format %.2f $distance] $buffers] "\t"]
    incr count
  }
  close $table
  if {$count == 0} {
    error "no scan hop found"
  }
  file rename -force $path.part $path
  puts "scan: $count hops written to $path"
}
