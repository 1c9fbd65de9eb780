# The clock path of one memory, read as make memory-clocks reads it (the
# final layout, its extraction, the level's func SDC, one corner, no derate):
# the worst hold path into the memory's inputs with its clock paths expanded,
# and the memory's own clock buffer with the net that feeds it. MEMORY_MACRO
# names the memory, MEMORY_OUT the report; the other MEMORY_ variables are
# those of memory_clocks.tcl.
foreach lef [concat $::env(MEMORY_TECH_LEF) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}
read_def $::env(MEMORY_DEF)

set ::clock_tree_built 1
read_sdc $::env(MEMORY_SDC)
set_propagated_clock [all_clocks]
source $::env(MEMORY_RC)
read_spef $::env(MEMORY_SPEF)
unset_timing_derate

set macro $::env(MEMORY_MACRO)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# the database keeps the DEF's escapes in names
set inst ""
foreach candidate [$block getInsts] {
  if {[[$candidate getMaster] isBlock] && [string map {\\ {}} [$candidate getName]] eq $macro} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "no memory $macro"
}
set buffer [$block findInst "[$inst getName]_clock"]
if {$buffer eq "NULL"} {
  error "no clock buffer of $macro"
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# a net's driver, its sinks and the half perimeter of its pins
proc describe_net {net} {
  set driver ""
  set sinks 0
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr sinks
    }
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list $driver $sinks $span
}

set out [open $::env(MEMORY_OUT) w]
set feed [[$buffer findITerm A] getNet]
lassign [describe_net $feed] driver sinks length
if {$driver eq ""} {
  error "the net [$feed getName] ahead of [$buffer getName] has no driver"
}
lassign [$buffer getLocation] bx by
lassign [$driver getLocation] dx dy
puts $out "memory $macro, clock buffer [$buffer getName] ([[$buffer getMaster] getName])"
puts $out "  fed by net [$feed getName]: driver [$driver getName] ([[$driver getMaster] getName]), $sinks sinks, [um $length] um half perimeter, driver [um [expr {abs($bx - $dx) + abs($by - $dy)}]] um from the buffer"
set own [[$buffer findITerm Y] getNet]
lassign [describe_net $own] - own_sinks own_length
puts $out "  drives net [$own getName]: $own_sinks sinks, [um $own_length] um half perimeter"
set pads {}
set index 0
while {[set pad [$block findInst "[$buffer getName]_pad$index"]] ne "NULL"} {
  lappend pads "[$pad getName] ([[$pad getMaster] getName])"
  incr index
}
puts $out "  delay cells: [expr {[llength $pads] ? [join $pads {, }] : {none}}]"

set inputs {}
foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend inputs $pin
  }
}
close $out
report_net -digits 1 [$feed getName] >> $::env(MEMORY_OUT)
report_checks -path_delay min -to $inputs -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $::env(MEMORY_OUT)
puts "memory path of $macro written to $::env(MEMORY_OUT)"
