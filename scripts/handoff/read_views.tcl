foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}
set out $::env(VIEW_OUT)

# A wrapper's ports are timed against the clock at which each arc of the
# wrapped view starts, so that every check of the view has a path.
set wrapped $::env(VIEW_WRAPPED)
if {$wrapped ne ""} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] $clock
    }
  }
  foreach arcset [[get_lib_cells */$wrapped] timing_arc_sets] {
    set from [$arcset from]
    if {$from eq "NULL" || ![dict exists $clocks [$from name]]} {
      continue
    }
    set clock [dict get $clocks [$from name]]
    set port [get_ports [[$arcset to] name]]
    switch -- [$arcset role] {
      setup - recovery {
        set_input_delay 0 -clock $clock -add_delay $port
      }
      "Reg Clk to Q" {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
  }
}

# masters with their instance count, and whether each has a timing view
set masters {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![dict exists $masters $master]} {
    dict set masters $master [list 0 [expr {[[$inst cell] liberty_cell] ne "NULL"}]]
  }
  lassign [dict get $masters $master] count timed
  dict set masters $master [list [incr count] $timed]
}
set handle [open $out.masters w]
dict for {master entry} $masters {
  puts $handle [join [list $master {*}$entry] "\t"]
}
close $handle

# pins and arcs of each view under test
set handle [open $out.arcs w]
foreach master $::env(VIEW_MASTERS) {
  set cell [get_lib_cells */$master]
  if {[llength $cell] != 1} {
    puts $handle "cell\t$master\t[llength $cell]"
    continue
  }
  foreach pin [get_lib_pins */$master/*] {
    if {![$pin is_bus]} {
      puts $handle [join [list pin $master [get_property $pin name] [get_property $pin direction]] "\t"]
    }
  }
  foreach arcset [$cell timing_arc_sets] {
    set from [expr {[$arcset from] eq "NULL" ? "-" : [[$arcset from] name]}]
    puts $handle [join [list arc $master $from [[$arcset to] name] [$arcset role]] "\t"]
  }
}
close $handle

check_setup -verbose > $out.setup_check.rpt
report_checks -path_delay max -digits 1 > $out.max.rpt
report_checks -path_delay min -digits 1 > $out.min.rpt
report_worst_slack -max -digits 1 > $out.summary
report_worst_slack -min -digits 1 >> $out.summary

# Drivers that the extraction left bare, each with its load count, since an
# unloaded tie cell output has no extracted net.
if {$::env(VIEW_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $out.annotation.rpt
  set handle [open $out.annotation.rpt]
  set text [read $handle]
  close $handle
  set handle [open $out.bare w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] != 1} {
      puts $handle "$name\t-"
      continue
    }
    # a pin without a net, such as a spare cell's open output, gives NULL
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $handle "$name\t$loads"
  }
  close $handle
}
puts "views: read back"
