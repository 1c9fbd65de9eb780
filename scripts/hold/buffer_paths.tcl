# Hold paths behind the hold repair's buffers, in one session of a sign-off
# run: HOLD_SIGNOFF names its folder (OUT/timing/MODE/CORNER), whose sta.tcl
# gives the libraries, layout, extraction, SDC and variables. Each endpoint
# behind a buffer gets its worst hold path on the sign-off extraction, then on
# placement estimates with the buffers and without them, all hold buffers
# taken out together. HOLD_OUT names the table, and beside it the buffers
# (.buffers) and the sign-off clock arrivals (.clocks). Every time is in ps.
set folder $::env(HOLD_SIGNOFF)
set out $::env(HOLD_OUT)
set wire_rc $::env(HOLD_WIRE_RC)

# the session's own settings, read without running its script
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $folder/sta.tcl]
foreach line [split [read $handle] \n] {
  if {[string match {set ::so::*} $line]} {
    $reader eval $line
  }
}
close $handle
foreach {key name} {libs libs odb odb spef spef sdc sdc vars vars root root procs helper} {
  if {[catch {set session($key) [$reader eval [list set ::so::$name]]}]} {
    error "$folder/sta.tcl sets no ::so::$name"
  }
}

proc read_extraction {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# as the sign-off session: SPEF before and after the SDC, clocks propagated, OCV
suppress_message STA 1212
foreach lib $session(libs) {
  read_liberty $lib
}
read_db $session(odb)
read_extraction $session(spef)
source $session(procs)
set ::clock_tree_built 1
foreach {name value} $session(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $session(root)
foreach file $session(sdc) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extraction $session(spef)

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc is_hold_buffer {instance} {
  regexp {^hold\d+$} $instance
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    return macro
  }
  set name [get_property $pin lib_pin_name]
  if {$name in {SI SE}} {
    return $name
  }
  return register
}

proc endpoint_pin {name} {
  set pin [get_pins $name -quiet]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# worst hold path to an endpoint: slack, start, its kind, hold buffers on it
proc worst_path {name} {
  set paths [sta::find_timing_paths -path_delay min -to [endpoint_pin $name] -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    error "no hold path to $name"
  }
  set path [lindex $paths 0]
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[string match */Y $pin] && [is_hold_buffer [lindex [split $pin /] 0]]} {
      incr buffers
    }
  }
  set start [get_property $path startpoint]
  list [$path slack] [get_full_name $start] [pin_kind $start] $buffers
}

# Early and late clock arrival at each register, and the arrival at each
# input port, which is its delay from the reference register.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set early [expr {[get_property $pin arrival_min_rise] * 1e-12}]
    set late [expr {[get_property $pin arrival_max_rise] * 1e-12}]
    dict set arrivals [get_full_name [$pin instance]] [list $early $late]
  }
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall] && abs($rise) < 1e20} {
      set early [expr {min($rise, $fall) * 1e-12}]
      dict set arrivals [get_full_name $port] [list $early $early]
    }
  }
  return $arrivals
}

proc arrival_at {arrivals name} {
  set key [expr {[string first / $name] < 0 ? $name : [join [lrange [split $name /] 0 end-1] /]}]
  if {![dict exists $arrivals $key]} {
    error "no clock arrival for $name"
  }
  dict get $arrivals $key
}

# each hold buffer: its first driver ahead of any hold buffer, and the
# endpoints behind it
set buffers {}
set endpoints {}
foreach instance [get_cells hold*] {
  set name [get_full_name $instance]
  if {![is_hold_buffer $name]} {
    continue
  }
  set driver [get_full_name [get_pins $name/A]]
  while {1} {
    set net [get_nets -of_objects [get_pins $driver]]
    set source [get_pins -of_objects $net -filter "direction==output" -quiet]
    if {$source eq ""} {
      set source [get_ports -of_objects $net -filter "direction==input" -quiet]
    }
    if {$source eq ""} {
      error "no driver for the net of $driver"
    }
    set driver [get_full_name $source]
    set owner [lindex [split $driver /] 0]
    if {[string first / $driver] < 0 || ![is_hold_buffer $owner]} {
      break
    }
    set driver [get_full_name [get_pins $owner/A]]
  }
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  if {$ends eq ""} {
    error "hold buffer $name reaches no endpoint"
  }
  dict set buffers $name [list [get_property $instance ref_name] $driver [llength $ends]]
  foreach end $ends {
    dict lappend endpoints [get_full_name $end] $name
  }
}
if {[dict size $buffers] == 0} {
  error "no hold buffer in [[ord::get_db_block] getName]"
}

# sign-off extraction
set signoff {}
dict for {end names} $endpoints {
  dict set signoff $end [worst_path $end]
}
set arrivals [clock_arrivals]

# placement estimates with the buffers, then without them
source $wire_rc
estimate_parasitics -placement
set with {}
dict for {end names} $endpoints {
  dict set with $end [lindex [worst_path $end] 0]
}
set removed [dict keys $buffers]
set count [llength [[ord::get_db_block] getInsts]]
remove_buffers {*}$removed
set gone [expr {$count - [llength [[ord::get_db_block] getInsts]]}]
if {$gone != [llength $removed]} {
  error "remove_buffers took out $gone instances, not the [llength $removed] hold buffers"
}
estimate_parasitics -placement
set without {}
dict for {end names} $endpoints {
  dict set without $end [worst_path $end]
}

# launch (early) and capture (late) are sign-off clock arrivals of the path
# that the estimate without buffers finds worst
set table [open $out.part w]
puts $table [join {endpoint kind buffers signoff_slack signoff_start signoff_buffers_on_path estimate_with
  without_slack without_start without_start_kind launch capture} \t]
dict for {end names} $endpoints {
  lassign [dict get $signoff $end] slack start kind count
  set row [list $end [pin_kind [endpoint_pin $end]] [join $names ,] [ps $slack] $start $count [ps [dict get $with $end]]]
  lassign [dict get $without $end] slack start kind
  set capture [expr {[string first / $end] < 0 ? "-" : [ps [lindex [arrival_at $arrivals $end] 1]]}]
  lappend row [ps $slack] $start $kind [ps [lindex [arrival_at $arrivals $start] 0]] $capture
  puts $table [join $row \t]
}
close $table
file rename -force $out.part $out

set clock_table [open $out.clocks.part w]
dict for {name times} $arrivals {
  puts $clock_table [join [list $name [ps [lindex $times 0]] [ps [lindex $times 1]]] \t]
}
close $clock_table
file rename -force $out.clocks.part $out.clocks

set buffer_table [open $out.buffers.part w]
puts $buffer_table [join {buffer cell driver endpoints} \t]
dict for {name fields} $buffers {
  puts $buffer_table [join [list $name {*}$fields] \t]
}
close $buffer_table
file rename -force $out.buffers.part $out.buffers
puts "hold: [dict size $buffers] buffers, [dict size $endpoints] endpoints written to $out"
