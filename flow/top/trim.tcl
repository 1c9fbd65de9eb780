set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/clock.tcl
source $flow/lib/report.tcl
source $flow/lib/scan.tcl

# The partition taps and the root of the top's own tree were padded on
# placement estimates. The routed trunk reaches the east end up to 30 ps later
# than estimated, and evening the top's tree moves its registers by up to
# 30 ps. Their delay cells are trimmed here on the routed extraction, by
# swapping their threshold flavour, which keeps every cell's footprint and
# pins and so every wire.
set ::env(FLOW_CORNERS) slow
set ::nominal_delays 1
read_db $out/route.odb
source $flow/lib/kit.tcl
set ::clock_tree_built 1
source $flow/lib/constraints.tcl
source $flow/$::env(FLOW_LEVEL)/setup.tcl
read_spef $out/route.spef

proc flavours {master_name} {
  set found {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name - stem]} {
    foreach flavour {R L SL} {
      set master [[ord::get_db] findMaster $stem$flavour]
      if {$master ne "NULL"} {
        lappend found $master
      }
    }
  }
  return $found
}

# greedy flavour swaps on a chain of cells while they bring a measure nearer its target
proc trim_chain {chain measure target} {
  foreach cell $chain {
    $cell setDoNotTouch 0
  }
  set swaps 0
  while {$swaps < 8} {
    set error [expr {abs([eval $measure] - $target)}]
    set best ""
    foreach cell $chain {
      set current [$cell getMaster]
      foreach master [flavours [$current getName]] {
        if {$master eq $current} {
          continue
        }
        $cell swapMaster $master
        set trial [expr {abs([eval $measure] - $target)}]
        $cell swapMaster $current
        if {$trial < $error - 0.5} {
          set error $trial
          set best [list $cell $master]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    [lindex $best 0] swapMaster [lindex $best 1]
    incr swaps
  }
  foreach cell $chain {
    $cell setDoNotTouch 1
  }
  return $swaps
}

proc register_center {} {
  lassign [insertion_range clk] early late
  return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
foreach tap [$block getInsts] {
  if {![regexp {^clock_tap[0-9]+$} [$tap getName]]} {
    continue
  }
  set pin ""
  foreach load [[[$tap findITerm Y] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin $load
    }
  }
  if {$pin eq ""} {
    error "[$tap getName] drives no partition"
  }
  set inst [$pin getInst]
  set pin_name "[$inst getName]/[[$pin getMTerm] getName]"
  lassign [partition_insertion $inst slow] early late
  set spread [expr {[clock_arrival $pin_name] - [get_property [get_pins $pin_name] arrival_min_rise]}]
  set target [expr {$window_center - ($early + $late - $spread) / 2.0}]
  set chain [list $tap]
  foreach cell [$block getInsts] {
    if {[string match "[$tap getName]_pad*" [$cell getName]]} {
      lappend chain $cell
    }
  }
  set before [clock_arrival $pin_name]
  set swaps [trim_chain $chain [list clock_arrival $pin_name] $target]
  puts [format "clock: %s pin from %.1f to %.1f ps on the routed extraction, target %.1f, %d flavour swaps" \
    [$inst getName] $before [clock_arrival $pin_name] $target $swaps]
}

# The top's own registers: where their spread leaves less than a margin on
# either side of the window, the root buffers of the gated branches that start
# it are slowed first, which narrows the spread; the delay cells at the root
# then centre them.
proc register_spread {} {
  lassign [insertion_range clk] early late
  return [expr {$late - $early}]
}
lassign $insertion_limits low high
set spread_target [expr {$high - $low - 2 * $window_margin}]
set gated {}
foreach cell [$block getInsts] {
  if {[regexp {^clkbuf_0__[0-9]+_$} [$cell getName]]} {
    lappend gated $cell
  }
}
set before [register_spread]
if {$before > $spread_target} {
  set swaps [trim_chain $gated register_spread $spread_target]
  puts [format "clock: top registers spread from %.1f to %.1f ps at the gated branches' roots, target %.1f, %d flavour swaps" \
    $before [register_spread] $spread_target $swaps]
}

# the top's own registers, centred in the window by the delay cells at their root
set chain {}
foreach cell [$block getInsts] {
  if {[regexp {^clkbuf_0_clk_pad[0-9]+$} [$cell getName]]} {
    lappend chain $cell
  }
}
set before [register_center]
set swaps [trim_chain $chain register_center $window_center]
lassign [insertion_range clk] early late
puts [format "clock: top registers centred from %.1f to %.1f ps (%.1f to %.1f), target %.1f, %d flavour swaps" \
  $before [register_center] $early $late $window_center $swaps]

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
