proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc port_names {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# sizes the core from the cell area after scan insertion, so that cells and
# macros fill the given share of it at the given height. A level whose outline
# is fixed gives its die width: the core then takes that width, and the
# utilization it comes to is reported beside the width that the share alone
# would give.
proc block_outline {utilization die_height margin {fixed_width ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(KIT_SITE)]
    if {$site ne "NULL"} {
      set site_width [expr {double([$site getWidth]) / $dbu}]
    }
  }
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]
  if {$fixed_width ne ""} {
    set sized [expr {$core_width + 2 * $margin}]
    set core_width [expr {$fixed_width - 2 * $margin}]
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
      error "the fixed die width $fixed_width um leaves a core off the site grid"
    }
    puts [format "outline: fixed die width %.3f um, utilization %.2f%% (%.3f um at %.0f%%)" \
      $fixed_width [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] $sized [expr {100.0 * $utilization}]]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
  initialize_floorplan -site $::env(KIT_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}

# A port that runs straight to a partition pin is put on the die edge at that
# pin's height and layer, so that its wire is one short stub, and the net is
# kept from buffering, since no row lies between the edge and the partition.
proc face_partition_pins {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach name [port_names $patterns] {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        set target $pin
      }
    }
    if {$target eq "" || [llength [$net getITerms]] != 1} {
      error "port $name does not run straight to one partition pin"
    }
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [[$target getInst] getLocation] x y
    set center [expr {($y + ([$shape yMin] + [$shape yMax]) / 2) / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list 0 $center] -force_to_die_boundary
    set_dont_touch [$net getName]
  }
}

# A pin whose size is an odd number of database units can't be centred
# exactly, so its shape is set from its corners after placement.
proc exact_pin_shape {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set corners {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend corners [expr {round($value * $dbu)}]
  }
  set port [$block findBTerm $name]
  set pins [$port getBPins]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[llength $pins] == 1 && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $corners} {
    return
  }
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] {*}$corners
  $pin setPlacementStatus FIRM
}

# Every signal pin where a table of another revision puts it, on the same layer
# and with the same size. East pins move with the east edge.
proc place_pins_from {table die_width} {
  set handle [open $table]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  lassign [lindex $lines 0] - - reference_width
  set shift [expr {$die_width - $reference_width}]
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name side layer x1 y1 x2 y2
    set dx [expr {$side eq "east" ? $shift : 0.0}]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2 + $dx}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    exact_pin_shape $name $layer [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2
  }
  puts [format "pins: %d placed as in %s, east pins moved %.3f um" [expr {[llength $lines] - 1}] [file tail $table] $shift]
}
