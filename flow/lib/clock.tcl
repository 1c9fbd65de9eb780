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

# A new cell and its output net never share a name: the netlist would declare
# one name twice. Nets take the cell's name with "_net" added.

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
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $pin connect $net
    $copy setLocation $px $py
    $copy setPlacementStatus PLACED
    puts [format "clock: [[$pin getInst] getName] buffered beside [$driver getName], its register %.1f um away" \
      [expr {$best_distance / double($dbu)}]]
  }
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  error "no clock input on [$inst getName]"
}

# puts a delay cell ahead of the clock input of a tree cell, beside it
proc insert_clock_delay {inst master_name name} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set source [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

proc remove_clock_delay {delay} {
  set output [[$delay findITerm Y] getNet]
  set source [[$delay findITerm A] getNet]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $source
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

proc leaf_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Leaves whose registers come before the window, or within 4 ps of it, get a
# delay cell ahead of their driver, in up to three passes (passes FIRST to
# LAST, which name the cells). Each cell is kept only if its leaf's latest
# register stays 4 ps inside the window.
proc delay_early_leaves {clock limits master_name {first 1} {last 3}} {
  lassign $limits low high
  set guard 4.0
  for {set pass $first} {$pass <= $last} {incr pass} {
    set candidates {}
    dict for {leaf range} [leaf_arrivals $clock] {
      lassign $range early late
      set driver [leaf_driver $leaf]
      if {$early < $low + $guard && $driver ne ""} {
        lappend candidates [list $leaf $driver]
      }
    }
    if {[llength $candidates] == 0} {
      return
    }
    set delays {}
    foreach candidate $candidates {
      lassign $candidate leaf driver
      lappend delays [insert_clock_delay $driver $master_name "[$leaf getName]_delay$pass"]
    }
    global_connect
    estimate_parasitics -placement
    set arrivals [leaf_arrivals $clock]
    set count 0
    foreach candidate $candidates delay $delays {
      lassign [dict get $arrivals [lindex $candidate 0]] early late
      if {$late > $high - $guard} {
        remove_clock_delay $delay
      } else {
        incr count
      }
    }
    estimate_parasitics -placement
    lassign [insertion_range $clock] earliest latest
    puts [format "clock: pass %d delayed %d early leaves of %s by %s, now %.1f to %.1f ps" \
      $pass $count $clock $master_name $earliest $latest]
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
  set root ""
  foreach pin [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set root [$pin getInst]
    }
  }
  foreach master_name $candidates {
    set delay [insert_clock_delay $root $master_name "${clock}_root_delay"]
    global_connect
    estimate_parasitics -placement
    lassign [insertion_range $clock] earliest latest
    if {$earliest >= $low && $latest <= $high} {
      puts [format "clock: $master_name at the root of $clock moves it to %.1f to %.1f ps" $earliest $latest]
      return
    }
    remove_clock_delay $delay
  }
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Delay cells go ahead of a tree cell until its clock input is reached within
# a tolerance of the target. Each round keeps the candidate that comes nearest
# to the target without passing it by more than the tolerance.
proc pad_clock_input {inst target candidates tolerance} {
  set input "[$inst getName]/[[[clock_input $inst] getMTerm] getName]"
  set count 0
  while {[clock_arrival $input] < $target - $tolerance} {
    set best ""
    set best_error [expr {$target - [clock_arrival $input]}]
    foreach master_name $candidates {
      set delay [insert_clock_delay $inst $master_name "[$inst getName]_trial"]
      estimate_parasitics -placement
      set arrival [clock_arrival $input]
      remove_clock_delay $delay
      if {$arrival <= $target + $tolerance && abs($target - $arrival) < $best_error} {
        set best $master_name
        set best_error [expr {abs($target - $arrival)}]
      }
    }
    if {$best eq ""} {
      estimate_parasitics -placement
      break
    }
    insert_clock_delay $inst $best "[$inst getName]_pad[clock_pad_index $inst]"
    global_connect
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# Delay cells ahead of the root of a tree until its registers centre on the
# target. Cells that an earlier call put there are taken out first, so the
# call can follow a change of the tree below.
proc center_root {root center candidates tolerance} {
  foreach pad [root_pads $root] {
    $pad setDoNotTouch 0
  }
  foreach pad [root_pads $root] {
    remove_clock_delay $pad
  }
  estimate_parasitics -placement
  set root_input "[$root getName]/[[[clock_input $root] getMTerm] getName]"
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    lassign [insertion_range clk] early late
    set shift [expr {$center - ($early + $late) / 2.0}]
    if {$shift < $tolerance} {
      break
    }
    incr count [pad_clock_input $root [expr {[clock_arrival $root_input] + $shift}] $candidates $tolerance]
  }
  foreach pad [root_pads $root] {
    set_dont_touch [$pad getName]
  }
  lassign [insertion_range clk] early late
  puts [format "clock: %d delay cells at the root, top registers %.1f to %.1f ps" $count $early $late]
}

proc root_pads {root} {
  set pads {}
  set index 0
  while {[set pad [[ord::get_db_block] findInst "[$root getName]_pad$index"]] ne "NULL"} {
    lappend pads $pad
    incr index
  }
  return $pads
}

# the drive of a tree cell that brings a pin nearest its target arrival
proc tune_drive {inst pin_name target masters} {
  set best ""
  set best_error 1e30
  foreach master_name $masters {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $pin_name] - $target)}]
    if {$error < $best_error} {
      set best $master_name
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return $best
}

proc clock_pad_index {inst} {
  set index 0
  while {[[ord::get_db_block] findInst "[$inst getName]_pad$index"] ne "NULL"} {
    incr index
  }
  return $index
}

proc make_clock_cell {master_name name source x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A trunk of repeaters at height y under the clock pins of the partitions,
# west to east from the clock port, with one tap cell below each pin.
# Returns the tap cells in the order of the pins.
proc build_clock_trunk {port_net pins repeater tap y tap_y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ordered {}
  foreach pin $pins {
    lassign [$pin getAvgXY] - px py
    lappend ordered [list [expr {$px / double($dbu)}] $pin]
  }
  set source $port_net
  set taps {}
  set index 0
  foreach entry [lsort -real -index 0 $ordered] {
    lassign $entry x pin
    set stage [make_clock_cell $repeater "clock_trunk$index" $source $x $y]
    set source [[$stage findITerm Y] getNet]
    set branch [make_clock_cell $tap "clock_tap$index" $source $x $tap_y]
    $pin connect [[$branch findITerm Y] getNet]
    lappend taps [list $pin $branch]
    incr index
  }
  global_connect
  return $taps
}

proc partition_insertion {inst corner} {
  set master [[$inst getMaster] getName]
  foreach view $::env(FLOW_BLOCK_VIEWS) {
    if {[file tail $view] eq $master} {
      set handle [open ${view}_${corner}.insertion]
      lassign [read $handle] clock early late
      close $handle
      return [list $early $late]
    }
  }
  error "no insertion file for $master"
}

# pin arrival plus the partition's own insertion, against the window
proc check_partition_arrivals {taps limits} {
  lassign $limits low high
  set failed 0
  foreach entry $taps {
    lassign $entry pin tap
    set inst [$pin getInst]
    lassign [partition_insertion $inst slow] early late
    set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
    set first [expr {[get_property [get_pins $pin_name] arrival_min_rise] + $early}]
    set last [expr {[clock_arrival $pin_name] + $late}]
    set arrival [clock_arrival $pin_name]
    puts [format "clock: %s pin at %.1f ps, its registers %.1f to %.1f ps" [$inst getName] $arrival $first $last]
    if {$first < $low || $last > $high} {
      set failed 1
    }
  }
  if {$failed} {
    fail "partition registers outside the clock window"
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    error "median of no values"
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# clock arrivals of the registers that a memory's inputs come from (write)
# and that its outputs reach (read)
proc memory_register_arrivals {macro clock_pin} {
  set cell [get_cells $macro]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set result {}
  foreach {kind registers} [list write [get_fanin -to $inputs -startpoints_only -only_cells] \
                                 read [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set arrivals {}
    foreach register $registers {
      set pin [get_pins -quiet "[get_full_name $register]/CLK"]
      if {$pin ne ""} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no $kind registers of $macro"
    }
    dict set result $kind [median $arrivals]
  }
  return $result
}

# Each memory's clock is set from its own buffer so that the memory's write
# pins meet hold with the margin at every corner of the session, as late as
# that allows. The memory needs 50 ps of hold, and its clock and its write
# registers' part high in the tree, where the OCV derates still act, so a
# memory clocked with its registers misses hold at the fast corner. Each
# buffer is tried on its leaf's input net and one level up, behind each chain
# of delay cells of the list, placed at the tap, in every drive of the list. Setup through
# the memory's pins is kept above a floor.
proc memory_clock_pads {buffer} {
  set pads {}
  set index 0
  while {[set pad [[ord::get_db_block] findInst "[$buffer getName]_pad$index"]] ne "NULL"} {
    lappend pads $pad
    incr index
  }
  return $pads
}

proc memory_clock_arrival {buffer sink tap master pads} {
  foreach pad [memory_clock_pads $buffer] {
    remove_clock_delay $pad
  }
  [$buffer findITerm A] connect $tap
  $buffer swapMaster [[ord::get_db] findMaster $master]
  set driver [leaf_driver $tap]
  foreach pad_master $pads index [lsearch -all $pads *] {
    set pad [insert_clock_delay $buffer $pad_master "[$buffer getName]_pad$index"]
    if {$driver ne ""} {
      $pad setLocation {*}[$driver getLocation]
    }
  }
  estimate_parasitics -placement
  return [clock_arrival $sink]
}

proc memory_pin_slacks {macro clock_pin} {
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin name] eq $clock_pin} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  return [list $hold $setup]
}

proc balance_memory_clocks {clock_pin hold_margin setup_floor masters pad_chains} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getName]
    set buffer [$block findInst "${macro}_clock"]
    if {$buffer eq "NULL"} {
      error "no clock buffer of $macro"
    }
    set sink "$macro/$clock_pin"
    lassign [memory_pin_slacks $macro $clock_pin] hold_before setup_before
    set leaf_tap [[$buffer findITerm A] getNet]
    set taps [list $leaf_tap]
    set driver [leaf_driver $leaf_tap]
    if {$driver ne "" && ![catch {clock_input $driver} parent]} {
      lappend taps [$parent getNet]
    }

    # the latest setting that meets the hold margin and the setup floor, else
    # the one that misses the worse of the two by least
    set best ""
    set best_score -1e30
    foreach tap $taps {
      foreach pads $pad_chains {
        foreach master $masters {
          set arrival [memory_clock_arrival $buffer $sink $tap $master $pads]
          lassign [memory_pin_slacks $macro $clock_pin] hold setup
          set score [expr {min($hold - $hold_margin, $setup - $setup_floor)}]
          if {$score >= 0} {
            set score [expr {1000.0 + $arrival}]
          }
          if {$score > $best_score} {
            set best_score $score
            set best [list $tap $master $pads]
          }
        }
      }
    }
    lassign $best tap master pads
    memory_clock_arrival $buffer $sink $tap $master $pads
    lassign [memory_pin_slacks $macro $clock_pin] hold setup
    set_dont_touch [$buffer getName]
    foreach pad [memory_clock_pads $buffer] {
      set_dont_touch [$pad getName]
    }
    set level [expr {$tap eq $leaf_tap ? "leaf" : "parent"}]
    puts [format "clock: %s hold %.1f to %.1f ps, setup %.1f to %.1f ps, %s tap, %s, delay cells {%s}" \
      $macro $hold_before $hold $setup_before $setup $level $master $pads]
  }
  global_connect
}
