# A functional patch on spare cells. The generated edit file calls eco_port
# and eco_cell; eco_apply then makes the connections. Only nets change.

set ::eco_ports {}
set ::eco_cells {}

proc eco_port {port direction kind net args} {
  lappend ::eco_ports [list $port $direction $kind $net $args]
}

proc eco_cell {spare name pins} {
  lappend ::eco_cells [list $spare $name $pins]
}

set ::eco_new_cells {}
proc eco_new_cell {master name pins x y} {
  lappend ::eco_new_cells [list $master $name $pins $x $y]
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net on the core side of a port's buffer
proc eco_port_net {name direction} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  if {$direction eq "input"} {
    set loads [$net getITerms]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  } else {
    set driver [eco_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $net
}

proc eco_touch {net} {
  dict set ::eco_touched [$net getName] $net
  $net setDoNotTouch 0
}

proc eco_apply {prefix} {
  set block [ord::get_db_block]
  set ::eco_touched {}
  set nets {}

  # base nets that the patch reads, before anything moves
  foreach entry $::eco_ports {
    lassign $entry port direction kind net words
    if {$direction ne "input"} {
      continue
    }
    switch $kind {
      pin {
        set found [[eco_iterm {*}$words] getNet]
        if {$found eq "NULL"} {
          error "eco: $port, [join $words /] has no net"
        }
      }
      port {
        set found [eco_port_net [lindex $words 0] input]
      }
      clock {
        set found [[$block findBTerm [lindex $words 0]] getNet]
        set ::eco_clock_net $net
      }
      default {
        error "eco: $port is an input of kind $kind"
      }
    }
    dict set nets $net $found
  }

  # a register's output is the spare flop's own net, which also feeds the chain
  foreach entry $::eco_cells {
    lassign $entry spare name pins
    set inst [eco_inst $spare]
    if {[$inst findITerm QN] ne "NULL" && [dict exists $pins QN]} {
      dict set nets [dict get $pins QN] [[$inst findITerm QN] getNet]
    }
  }
  foreach entry [concat $::eco_cells $::eco_new_cells] {
    set pins [lindex $entry 2]
    dict for {pin net} $pins {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ . _ $ _} $net]"]
      }
    }
  }

  # the spares, their ties let go
  set used 0
  foreach entry $::eco_cells {
    lassign $entry spare name pins
    set inst [eco_inst $spare]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$inst findITerm SI] ne "NULL" && $pin in {SI SE CLK QN}} {
        if {$pin eq "CLK" && [dict get $pins CLK] ne $::eco_clock_net} {
          error "eco: $name is not clocked by the patch's clock"
        }
        continue
      }
      if {![dict exists $pins $pin]} {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          error "eco: input $pin of $spare is not in the patch"
        }
        continue
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
      }
      set net [dict get $nets [dict get $pins $pin]]
      $iterm connect $net
      eco_touch $net
    }
    incr used
  }

  # new cells at their estimated places, for the placer to legalize
  set ::eco_created {}
  foreach entry $::eco_new_cells {
    lassign $entry master_name name pins x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}[string map {[ _ ] _ . _ $ _} $name]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $master_name has no pin $pin"
      }
      $iterm connect [dict get $nets $net]
      eco_touch [dict get $nets $net]
    }
    lappend ::eco_created $inst
  }

  # the patch's outputs take over base pins, but for the patch's own inputs
  set patch_cells {}
  foreach entry $::eco_cells {
    dict set patch_cells [[eco_inst [lindex $entry 0]] getName] 1
  }
  foreach inst $::eco_created {
    dict set patch_cells [$inst getName] 1
  }
  foreach entry $::eco_ports {
    lassign $entry port direction kind net words
    if {$direction ne "output"} {
      continue
    }
    set new [dict get $nets $net]
    eco_touch $new
    switch $kind {
      drives {
        set iterm [eco_iterm {*}$words]
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $new
      }
      loads {
        set source [[eco_iterm {*}$words] getNet]
        eco_touch $source
        set moved 0
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" ||
              [dict exists $patch_cells [[$iterm getInst] getName]]} {
            continue
          }
          $iterm disconnect
          $iterm connect $new
          incr moved
        }
        if {$moved == 0} {
          error "eco: $port takes no load from [join $words /]"
        }
      }
      default {
        error "eco: $port is an output of kind $kind"
      }
    }
  }
  puts "eco: $used spare cells taken, [llength $::eco_created] new cells, [dict size $::eco_touched] nets touched"
  return [dict values $::eco_touched]
}
