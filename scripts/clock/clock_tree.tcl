# Clock tree of every clock of the loaded design, one row a pin from the
# clock's source down to the register clock pins: its parent pin, the clock
# edge that reaches it, and its early and late arrival with the derates of the
# constraints, then without them. The derates stay off once it returns, and
# the table takes its name only once whole.
proc clock_tree_cell {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return "-"
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_tree_arrivals {pin edge} {
  return [list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]]
}

proc write_clock_tree {path} {
  set rows {}
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set sinks [get_full_name $pin] 1
    }

    # walk down from the source one pin level at a time; a pin reached twice
    # means the clock reconverges, which the table can't hold
    set seen [dict create]
    set queue {}
    foreach source [get_property $clock sources] {
      lappend queue [list $source - rise]
    }
    while {[llength $queue]} {
      set next {}
      foreach item $queue {
        lassign $item pin parent edge
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          error "clock $clock_name reaches $name from $parent and from [dict get $seen $name]"
        }
        dict set seen $name $parent
        set kind [expr {[dict exists $sinks $name] ? "register" : "node"}]
        lappend rows [list $pin $name $parent [clock_tree_cell $pin] $clock_name $edge $kind]
        if {$kind eq "register"} {
          continue
        }
        set input [expr {[get_property $pin direction] eq "input" && [get_ports -quiet $name] eq ""}]
        foreach child [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs enabled] {
          set child_name [get_full_name $child]
          if {$child_name eq $name || ![sta::is_clock $child]} {
            continue
          }
          set child_edge $edge
          if {$input} {
            set senses [lsort -unique [lmap arc [get_timing_edges -from $pin -to $child] {get_property $arc sense}]]
            if {$senses eq "negative_unate"} {
              set child_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
            } elseif {$senses ne "positive_unate"} {
              error "clock $clock_name passes $name to $child_name with arcs [join $senses {, }], neither positive nor negative unate"
            }
          }
          lappend next [list $child $name $child_edge]
        }
      }
      set queue $next
    }
    set lost {}
    foreach name [dict keys $sinks] {
      if {![dict exists $seen $name]} {
        lappend lost $name
      }
    }
    if {[llength $lost]} {
      error "clock $clock_name reaches [llength $lost] of its register clock pins by no path of the tree, [lindex $lost 0] first"
    }
  }

  set derated {}
  foreach row $rows {
    lappend derated [clock_tree_arrivals [lindex $row 0] [lindex $row 5]]
  }
  unset_timing_derate
  set table [open $path.part w]
  puts $table "# [join {pin parent cell clock edge kind early late nominal_early nominal_late} "\t"]"
  foreach row $rows arrivals $derated {
    puts $table [join [concat [lrange $row 1 end] $arrivals [clock_tree_arrivals [lindex $row 0] [lindex $row 5]]] "\t"]
  }
  close $table
  file rename -force $path.part $path
}
