# A top port that runs straight to a partition pin gets one buffer of its own,
# so that chip integration sees the top's own cell at the port, not the
# partition's pin. The stub between port and buffer is kept from further
# buffering; the net on to the partition may be repaired, since a scan port can
# lie far from its partition's pin. Other ports named here are buffered the
# same way, whatever they meet.
proc buffer_partition_ports {input_master output_master {others {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} {
      continue
    }
    set pins [$net getITerms]
    if {[lsearch -exact $others [$port getName]] < 0} {
      if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1} {
        continue
      }
      if {![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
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
  puts "floorplan: [llength $buffers] ports that meet a partition pin buffered at the top ($kinds)"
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

# Each port buffer goes to the free sites nearest its pin: at the pin's height
# for a pin on the west or east edge, in the lowest rows above it for one on
# the south edge.
proc place_beside_pins {buffers} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set die [$block getDieArea]
  foreach entry $buffers {
    lassign $entry buffer port
    set box [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    if {[$box yMin] <= [$die yMin]} {
      set ranked [lsort -integer -index 0 $rows]
    } else {
      set ranked [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $pin_y)}] {*}$row}]]
      set ranked [lmap row $ranked {lrange $row 1 end}]
    }
    set placed 0
    foreach row $ranked {
      lassign $row y x_min x_max orient step
      set best ""
      for {set x $x_min} {$x + $width <= $x_max} {incr x $step} {
        set free 1
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free && ($best eq "" || abs($x + $width / 2 - $pin_x) < abs($best + $width / 2 - $pin_x))} {
          set best $x
        }
      }
      if {$best ne ""} {
        $buffer setOrient $orient
        $buffer setLocation $best $y
        $buffer setPlacementStatus FIRM
        dict lappend taken $y [list $best [expr {$best + $width}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no free site for [$buffer getName]"
    }
  }
  puts "floorplan: [llength $buffers] port buffers placed beside their pins"
}
