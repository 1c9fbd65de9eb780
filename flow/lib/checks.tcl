proc fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set name [$macro getName]
    if {![$macro isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro &&
          [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed, inside the die, apart"
}

proc check_row_taps {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps_at $y $x
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps_at [$box yMin]]} {
      foreach x [dict get $taps_at [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      fail "row [$row getName] has no tap cell"
    }
    incr rows
  }
  puts "taps: each of $rows rows has a tap cell"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected, grid checked"
}
