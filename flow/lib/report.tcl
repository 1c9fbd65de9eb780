proc report_placed {out} {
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
  set summary [open $out/place_summary.txt w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "slvt_cells %d" $slvt]
  puts $summary [format "slvt_pct %.1f" $share]
  puts $summary [format "wns_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
  puts $summary [format "tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
  close $summary
  report_design_area
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
  puts [format "placed: %d cells, %.1f%% SLVT" $cells $share]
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
