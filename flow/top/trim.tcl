set flow $::env(FLOW_ROOT)/flow
set out $::env(FLOW_OUT)
source $flow/lib/clock.tcl

# The partition taps were padded on placement estimates, and the routed trunk
# reaches the east end up to 30 ps later than estimated. Each tap's delay
# cells are trimmed here on the routed extraction, by swapping their threshold
# flavour, which keeps every cell's footprint and pins and so every wire.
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

  foreach cell $chain {
    $cell setDoNotTouch 0
  }
  set before [clock_arrival $pin_name]
  set swaps 0
  while {$swaps < 8} {
    set error [expr {abs([clock_arrival $pin_name] - $target)}]
    set best ""
    foreach cell $chain {
      set current [$cell getMaster]
      foreach master [flavours [$current getName]] {
        if {$master eq $current} {
          continue
        }
        $cell swapMaster $master
        set trial [expr {abs([clock_arrival $pin_name] - $target)}]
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
  puts [format "clock: %s pin from %.1f to %.1f ps on the routed extraction, target %.1f, %d flavour swaps" \
    [$inst getName] $before [clock_arrival $pin_name] $target $swaps]
}

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
