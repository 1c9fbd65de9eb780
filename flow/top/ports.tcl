# Every top port that does not already meet one buffer of the top gets one of
# its own, so that chip integration sees the top's own cell at the port, not a
# partition's pin or a register. The stub between port and buffer is kept from
# further buffering; the net on to its loads may be repaired, since a scan port
# can lie far from its partition's pin. The scan enable gets its buffer tree
# once the scan flops are swapped in.
proc buffer_ports_at_top {input_master output_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk scan_en}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
      continue
    }
    if {[llength $pins] == 1 && [llength [$net getBTerms]] == 1} {
      set pin [lindex $pins 0]
      set master [[$pin getInst] getMaster]
      set wanted [expr {[$port getIoType] eq "INPUT" ? "A" : "Y"}]
      if {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]] && [[$pin getMTerm] getName] eq $wanted} {
        continue
      }
    }
    set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$port getName] _]"
    set name [string trimright $name _]
    set inner [odb::dbNet_create $block "${name}_net"]
    $net setDoNotTouch 0
    foreach target $pins {
      $target disconnect
      $target connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
      set buffer [odb::dbInst_create $block [$db findMaster $input_master] $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      set buffer [odb::dbInst_create $block [$db findMaster $output_master] $name]
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set_dont_touch [$net getName]
    lappend buffers [list $buffer $port]
  }
  set kinds {}
  foreach entry $buffers {
    dict incr kinds [regsub {\[.*} [[lindex $entry 1] getName] {}]
  }
  puts "floorplan: [llength $buffers] ports buffered at the top ($kinds)"
  return $buffers
}

# Rows in the strip between the west edge and the tracker, which the tap
# insertion drops as narrower than its minimum, are laid again from the rows of
# the first floorplan, with a tap at each end.
proc strip_rows {rows x1 x2 tap_master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tap [[ord::get_db] findMaster $tap_master]
  set tap_width [$tap getWidth]
  set left [expr {round($x1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set covered {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      dict set covered [$box yMin] 1
    }
  }
  set count 0
  foreach entry $rows {
    lassign $entry y orient site
    if {[dict exists $covered $y]} {
      continue
    }
    set site_width [$site getWidth]
    set sites [expr {($right - $left) / $site_width}]
    odb::dbRow_create $block "strip_row_$count" $site $left $y $orient HORIZONTAL $sites $site_width
    foreach {x side} [list $left west [expr {$left + $sites * $site_width - $tap_width}] east] {
      set inst [odb::dbInst_create $block $tap "strip_tap_${count}_$side"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    incr count
  }
  puts "floorplan: $count rows with taps in the west strip"
}

# Each port buffer goes to the free site nearest its pin, by the distance along
# both axes, searched outward from the pin's projection onto each row.
proc free_site_near {spans x_min x_max step width target} {
  set start [expr {$x_min + max(0, min(($x_max - $width - $x_min) / $step, round(double($target - $x_min) / $step))) * $step}]
  for {set offset 0} {$offset <= $x_max - $x_min} {incr offset $step} {
    foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
      if {$x < $x_min || $x + $width > $x_max} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $x
      }
    }
  }
  return ""
}

proc place_beside_pins {buffers} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach entry $buffers {
    lassign $entry buffer port
    set box [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row y x_min x_max orient step y_max
      set dy [expr {$pin_y < $y ? $y - $pin_y : ($pin_y > $y_max ? $pin_y - $y_max : 0)}]
      if {$best ne "" && $dy >= [lindex $best 0]} {
        continue
      }
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set x [free_site_near $spans $x_min $x_max $step $width [expr {$pin_x - $width / 2}]]
      if {$x eq ""} {
        continue
      }
      set cost [expr {$dy + abs($x + $width / 2 - $pin_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
    if {$best eq ""} {
      error "no free site for [$buffer getName]"
    }
    lassign $best - x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  puts "floorplan: [llength $buffers] port buffers placed beside their pins"
}
