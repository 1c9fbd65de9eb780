# Worst hold and setup slack at every timing endpoint of the loaded design,
# with the kind of pin it is: scan input, register data or control input,
# macro or partition input, output port. Written to a table that takes its
# name only once whole.
proc endpoint_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $ref]} {
    return macro
  }
  if {[get_property $cell is_hierarchical] || ![string match *ASAP7* $ref]} {
    return block
  }
  if {$name eq "SI"} {
    return scan
  }
  if {$name eq "SE"} {
    return scan_enable
  }
  return data
}

proc write_endpoint_slacks {path} {
  set table [open $path.part w]
  set count 0
  set pins [all_registers -data_pins]
  foreach cell [get_cells * -hierarchical -filter "is_hierarchical==false"] {
    set ref [get_property $cell ref_name]
    if {![string match *ASAP7* $ref]} {
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        lappend pins $pin
      }
    }
  }
  set seen [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || abs($hold) > 1e20} {
      continue
    }
    puts $table [join [list $name [endpoint_kind $pin] $hold $setup] "\t"]
    incr count
  }
  foreach port [all_outputs] {
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold eq "INF" || abs($hold) > 1e20} {
      continue
    }
    puts $table [join [list [get_full_name $port] port $hold [get_property $port slack_max]] "\t"]
    incr count
  }
  close $table
  if {$count == 0} {
    error "no timed endpoint for $path"
  }
  file rename -force $path.part $path
  puts "hold: $count endpoints written to $path"
}
