# Each hold buffer of the loaded layout, in one session of a sign-off run:
# the worst hold path through it, its slack, its end, and the delay of the hold
# buffers on that path. The slack less that delay estimates the path without
# its hold buffers (their load and wires aside). HOLD_SIGNOFF names the session's
# folder (OUT/timing/MODE/CORNER), HOLD_OUT the table; times in ps. A buffer
# with no hold path through it in the session's mode is listed as untimed.
set folder $::env(HOLD_SIGNOFF)
set out $::env(HOLD_OUT)
source [file join [file dirname [info script]] signoff_session.tcl]
load_signoff_session $folder

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set table [open $out.part w]
puts $table [join {buffer cell slack endpoint buffers_on_path buffer_delay without} \t]
set count 0
foreach instance [get_cells hold*] {
  set name [get_full_name $instance]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  incr count
  set paths [sta::find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    puts $table [join [list $name [get_property $instance ref_name] untimed - 0 0 -] \t]
    continue
  }
  set path [lindex $paths 0]
  set delay 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    if {$previous ne "" && [string match */Y $pin_name] && [regexp {^hold\d+$} [lindex [split $pin_name /] 0]]} {
      set delay [expr {$delay + $arrival - $previous}]
      incr buffers
    }
    set previous $arrival
  }
  # a point's arrival is in the session's time unit (ps), a path's slack in seconds
  set slack [ps [$path slack]]
  puts $table [join [list $name [get_property $instance ref_name] $slack [get_full_name [get_property $path endpoint]] \
    $buffers [format %.2f $delay] [format %.2f [expr {$slack - $delay}]]] \t]
}
close $table
if {$count == 0} {
  error "no hold buffer in [[ord::get_db_block] getName]"
}
file rename -force $out.part $out
puts "hold: $count buffers written to $out"
