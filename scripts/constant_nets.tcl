# ==========================================================================
# constant_nets.tcl : slew of the scan control trees, ports free
# ==========================================================================

set corner $::env(CORNER)
set limit  $::env(SLEW_LIMIT)
set ports  {scan_en scan_mode}

proc fail {message} {
  puts "CONSTANT_NETS FAIL $message"
  exit 1
}

set inputs [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SDC)]]
if {$::env(DAMAGE) eq ""} {
  lappend inputs $::env(SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Each tree runs from its port through every combinational cell, up to
# the pins of flops, latches, clock gates and macros, so that it covers
# the gated shift enable, the reset bypass and the test enables.
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set cell [get_lib_cells -quiet [$master getName]]
  if {$cell eq ""} {
    fail "no Liberty cell for [$master getName]"
  }
  return [get_property $cell is_sequential]
}

proc tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $port has no net"
  }
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

set trees [dict create]
foreach port $ports {
  dict set trees $port [tree_nets $port]
}

# --------------------------------------------------------------------------
# Damaged copy
# --------------------------------------------------------------------------

# DAMAGE=collapse joins every load of the shift-enable tree's last nets
# onto one of them, as a tree left unbuffered would be. The wires are then
# estimated from placement, since the extraction no longer fits.
if {$::env(DAMAGE) eq "collapse"} {
  set leaves {}
  foreach net [dict get $trees scan_en] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [sequential [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  if {[llength $leaves] < 2} {
    fail "damage: fewer than two leaf nets in the scan_en tree"
  }
  set target [lindex $leaves 0]
  set moved 0
  foreach net [lrange $leaves 1 end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [sequential [$iterm getInst]]} {
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
  }
  puts "constant_nets: damage moved $moved loads onto [$target getName]"
  dict set trees scan_en [tree_nets scan_en]
} elseif {$::env(DAMAGE) ne ""} {
  fail "unknown DAMAGE $::env(DAMAGE)"
}

# --------------------------------------------------------------------------
# Timing with the ports free
# --------------------------------------------------------------------------

# The mode constraints hold both ports by case analysis, which stops the
# slew at them. Here the case analysis is taken off again.
read_sdc $::env(SDC)
unset_case_analysis [get_ports $ports]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(DAMAGE) eq ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set status PASS
foreach port $ports {
  set nets [dict get $trees $port]
  set count 0
  set over 0
  set worst 0.0
  set worst_pin "-"
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [get_pins -quiet [$iterm getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [get_ports -quiet [$bterm getName]]
    }
    foreach pin $pins {
      if {$pin eq ""} {
        fail "a pin of net [$net getName] is not in the timing graph"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        fail "no slew at [get_full_name $pin]"
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "constant_nets: %s %s %.3f ns over %.3f" $corner [get_full_name $pin] $slew $limit]
        }
      }
    }
  }
  if {$count == 0} {
    fail "no pins in the $port tree"
  }
  puts [format "constant_nets: %-5s %-9s nets %5d pins %6d worst %.3f ns at %s, %d over %.3f" \
          $corner $port [llength $nets] $count $worst $worst_pin $over $limit]
  if {$over > 0} {
    set status FAIL
  }
}
puts "CONSTANT_NETS $status $corner"
if {$status ne "PASS"} {
  exit 1
}
