# ==========================================================================
# leaf_fanout.tcl : clock leaf fanout where ECO flops join
# ==========================================================================

set fanout_max [expr {int($::env(FANOUT_LIMIT))}]
set def_file   $::env(DEF)
set groups     $::env(GROUPS)
set ports      {core_clk ring_clk}

proc fail {message} {
  puts "LEAF_FANOUT FAIL $message"
  exit 1
}

foreach path [concat $::env(LEFS) $def_file] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Cells on the clock network
# --------------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc in_groups {name} {
  foreach pattern $::groups {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Kind of a load pin on a clock net: a register or macro clock pin, the
# input of a clock gate or buffer, an antenna diode, or anything else.
proc load_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
    return gate
  }
  if {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
    return register
  }
  if {[regexp {^sg13g2_dl[hl]r?q?_} $master] && $pin in {GATE GATE_N}} {
    return register
  }
  if {[regexp {^RM_IHPSG13_} $master] && $pin eq "A_CLK"} {
    return macro
  }
  if {[regexp {^sg13g2_antenna} $master]} {
    return antenna
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return buffer
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# --------------------------------------------------------------------------
# Walk each tree from its port
# --------------------------------------------------------------------------

set leaves {}
set clocked [dict create]
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set queue [list [list [$bterm getNet] port]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver_kind
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    set loads 0
    set group_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [load_kind $iterm]
      set inst [$iterm getInst]
      switch $kind {
        antenna {
          continue
        }
        other {
          fail "$port reaches [plain_name $inst]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]), which is no clock sink or buffer"
        }
        gate - buffer {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue [list $next $kind]
          }
        }
        register {
          if {[in_groups [plain_name $inst]]} {
            incr group_registers
            dict set clocked [plain_name $inst] $driver_kind
          }
        }
      }
      incr loads
    }

    if {$group_registers > 0 && $driver_kind ne "port"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lappend leaves [list [plain_name $net] [plain_name $driver] \
                      [[$driver getMaster] getName] $loads $group_registers]
    }
  }
}

# --------------------------------------------------------------------------
# Every group register hangs on a leaf
# --------------------------------------------------------------------------

set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|dl[hl]r?q?_)} $master] || ![in_groups [plain_name $inst]]} {
    continue
  }
  incr registers
  if {![dict exists $clocked [plain_name $inst]]} {
    fail "[plain_name $inst] is on no clock tree from $ports"
  }
  if {[dict get $clocked [plain_name $inst]] eq "port"} {
    fail "[plain_name $inst] is clocked straight from its port, with no tree"
  }
}
if {$registers == 0 || [llength $leaves] == 0} {
  fail "no register matches $groups in $def_file"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "leaf_fanout: $def_file, $registers registers in $groups"
puts [format "%-44s %-44s %-16s %6s %6s  %s" net driver cell sinks group result]
set over 0
foreach leaf [lsort -index 0 $leaves] {
  lassign $leaf net driver master loads group_registers
  set result pass
  if {$loads > $fanout_max} {
    set result FAIL
    incr over
  }
  puts [format "%-44s %-44s %-16s %6d %6d  %s" $net $driver $master $loads $group_registers $result]
}
if {$over > 0} {
  fail "$over of [llength $leaves] leaves have more than $fanout_max sinks"
}
puts "LEAF_FANOUT PASS [llength $leaves] leaves, at most $fanout_max sinks each"
