proc report_placed {out {stage place}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
  set summary [open $out/${stage}_summary.txt w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "slvt_cells %d" $slvt]
  puts $summary [format "slvt_pct %.1f" $share]
  puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
  puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
  puts $summary [format "hold_wns_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
  close $summary
  report_design_area
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${stage}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
  puts [format "%s: %d cells, %.1f%% SLVT" $stage $cells $share]
}

proc check_constraints {out} {
  check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
  set report [open $out/unconstrained.rpt]
  set text [read $report]
  close $report
  if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $text -> - count] && $count > 0} {
    fail "$count unconstrained endpoints, listed in $out/unconstrained.rpt"
  }
  puts "constraints: no unconstrained endpoint"
}

proc buffer_tree {net depth} {
  upvar #0 tree tree
  set fanout 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict incr tree buffers
      if {$depth + 1 > [dict get $tree depth]} {
        dict set tree depth [expr {$depth + 1}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          buffer_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict incr tree sinks
    }
  }
  if {$fanout > [dict get $tree fanout]} {
    dict set tree fanout $fanout
  }
}

# a high-fanout port must reach its loads through a buffer tree
proc check_port_tree {port max_fanout} {
  global tree
  set tree {buffers 0 sinks 0 depth 0 fanout 0}
  buffer_tree [[[ord::get_db_block] findBTerm $port] getNet] 0
  dict with tree {
    puts "$port: $buffers buffers in $depth levels, $sinks loads, largest fanout $fanout"
    if {$fanout > $max_fanout} {
      fail "$port drives $fanout loads from one net"
    }
  }
}

# Insertion is judged without derates, as the clock budget gives it, so the
# derates are taken off for the count and read again with the constraints.
# Earliest and latest register clock arrivals, without derates. Pin
# properties mix the corners of a session with several, so only a session of
# one corner can measure them.
proc insertion_range {clock} {
  if {[llength $::env(FLOW_CORNERS)] > 1} {
    error "clock arrivals are measured in a session of one corner"
  }
  set earliest 1e30
  set latest -1e30
  dict for {leaf range} [leaf_arrivals $clock] {
    lassign $range early late first last
    if {$early < $earliest} {
      set earliest $early
      set first_name $first
    }
    if {$late > $latest} {
      set latest $late
      set last_name $last
    }
  }
  return [list $earliest $latest $first_name $last_name]
}

# Earliest and latest register arrival, with the register names, by leaf net.
# The late arrival is taken for both, since it is the slow corner's where the
# fast corner is loaded too.
proc leaf_arrivals {clock} {
  unset_timing_derate
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set pin [get_pins "[$inst getName]/CLK"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [$inst getName]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [list $early $late $name $name]
      continue
    }
    lassign [dict get $leaves $leaf] low high first last
    if {$early < $low} {
      set low $early
      set first $name
    }
    if {$late > $high} {
      set high $late
      set last $name
    }
    dict set leaves $leaf [list $low $high $first $last]
  }
  source $::env(FLOW_ROOT)/flow/lib/constraints.tcl
  return $leaves
}

proc check_insertion {clock limits} {
  lassign $limits low high
  lassign [insertion_range $clock] earliest latest first last
  puts [format "clock: registers on %s clocked %.1f to %.1f ps after its pin, window %s to %s ps" \
    $clock $earliest $latest $low $high]
  puts "clock: earliest $first, latest $last"
  if {$earliest < $low || $latest > $high} {
    fail "clock insertion outside its window"
  }
}

proc report_route_markers {path} {
  set count 0
  if {[file exists $path]} {
    set report [open $path]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "route: $count markers left by the router"
  return $count
}

# signal nets that the router's markers name
proc marked_nets {path} {
  set names {}
  set report [open $path]
  foreach {- list} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $report]] {
    foreach source $list {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  close $report
  return [lsort -unique $names]
}
