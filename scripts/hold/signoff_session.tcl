# Loads the layout, extraction, libraries, SDC and analysis of one session of a
# sign-off run (its folder OUT/timing/MODE/CORNER, whose sta.tcl names them)
# without running that session's script, as scripts/hold/buffer_paths.tcl does.
proc load_signoff_session {folder} {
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
  suppress_message STA 1212
  foreach lib $session(libs) {
    read_liberty $lib
  }
  read_db $session(odb)
  session_extraction $session(spef)
  uplevel #0 [list source $session(procs)]
  set ::clock_tree_built 1
  foreach {name value} $session(vars) {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $session(root)
  foreach file $session(sdc) {
    uplevel #0 [list source $file]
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
  session_extraction $session(spef)
}

proc session_extraction {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
