# ==========================================================================
# clock_tree.tcl : clock insertion delay and skew per corner
# ==========================================================================

set corner         $::env(CORNER)
set mode_sdc       $::env(MODE_SDC)
set insertion_max  [expr {double($::env(INSERTION_LIMIT_NS))}]
set skew_max       [expr {double($::env(SKEW_LIMIT_NS))}]
set clock_ports    $::env(CLOCK_PORTS)

proc fail {message} {
  puts "CLOCK_TREE FAIL $message"
  exit 1
}

foreach path [concat $::env(LIBS) $mode_sdc] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$::env(DEF) ne ""} {
  foreach path [concat $::env(LEFS) $::env(DEF)] {
    if {![file isfile $path]} {
      fail "missing file $path"
    }
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set source "$::env(DEF) with placement parasitics"
} else {
  foreach path [list $::env(NETLIST) $::env(SPEF)] {
    if {![file isfile $path]} {
      fail "missing file $path"
    }
  }
  read_verilog $::env(NETLIST)
  link_design xde
  read_spef $::env(SPEF)
  set source "$::env(NETLIST) with $::env(SPEF)"
}

# The SDC sets its port budgets from the mean clock arrival once the tree
# is built, so the flag goes up before it is read.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {$::env(DEF) ne ""} {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# Walks the tree from the clock port and returns each sink clock pin with
# its kind and whether the tree inverts the clock on the way.
proc clock_sinks {port} {
  set sinks {}
  set visited [dict create]
  set queue [list [list [get_nets $port] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    lappend ::clock_nets($port) $net

    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      set next_inverted -1
      set kind ""

      if {[regexp {^sg13g2_s?lgcp_} $master] && $pin_name eq "CLK"} {
        set kind gate
        set next_inverted $inverted
      } elseif {[regexp {^sg13g2_s?df} $master] && $pin_name eq "CLK"} {
        set kind flop
      } elseif {[regexp {^sg13g2_dl[hl]r?q?_} $master] && $pin_name in {GATE GATE_N}} {
        set kind latch
      } elseif {[regexp {^RM_IHPSG13_} $master] && $pin_name eq "A_CLK"} {
        set kind macro
      } elseif {[regexp {^sg13g2_antenna} $master]} {
        continue
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        set next_inverted $inverted
      } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
        set next_inverted [expr {1 - $inverted}]
      } else {
        fail "$port reaches [get_full_name $pin] of $master, which is no clock sink or buffer"
      }

      if {$kind ne ""} {
        lappend sinks [list $pin $kind $inverted]
      }
      if {$next_inverted >= 0} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ni {"" NULL}} {
            lappend queue [list $output_net $next_inverted]
          }
        }
      }
    }
  }
  return $sinks
}

# --------------------------------------------------------------------------
# Parasitics on the clock nets
# --------------------------------------------------------------------------

foreach port $clock_ports {
  set ::clock_nets($port) {}
  set sinks($port) [clock_sinks $port]
  if {[llength $sinks($port)] == 0} {
    fail "$port reaches no clock sink"
  }
}

# The report is caught as text, and an error inside it is caught too, so
# its closing count must be there.
if {$::env(DEF) eq ""} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set counted 0
  set unannotated {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      incr counted
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      incr counted
    } elseif {[llength $line] == 1} {
      lappend unannotated $line
    } elseif {$line ne ""} {
      fail "cannot parse the annotation line '$line'"
    }
  }
  if {$counted != 2} {
    fail "cannot read the parasitic annotation report"
  }
  foreach port $clock_ports {
    if {$port in $unannotated} {
      fail "clock net $port has no parasitics in $::env(SPEF)"
    }
    foreach net $::clock_nets($port) {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[get_full_name $pin] in $unannotated} {
          fail "clock net [get_full_name $net] has no parasitics in $::env(SPEF)"
        }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

puts "clock_tree: mode $::env(MODE), corner $corner, $source"
puts [format "%-10s %6s %6s %6s %6s %6s %9s %9s %8s  %s" \
  clock sinks flops latch gates macro min_ns max_ns skew_ns result]

set misses {}
foreach port $clock_ports {
  set earliest ""
  set latest ""
  set count [dict create flop 0 latch 0 gate 0 macro 0]
  set range [dict create]
  foreach sink $sinks($port) {
    lassign $sink pin kind inverted
    dict incr count $kind

    # The clock's rising edge reaches the pin as a fall behind an odd
    # number of inverters.
    set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    set arrival [get_property $pin $edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    if {![dict exists $range $kind]} {
      dict set range $kind [list $arrival $arrival]
    }
    lassign [dict get $range $kind] kind_low kind_high
    dict set range $kind [list [expr {min($kind_low, $arrival)}] [expr {max($kind_high, $arrival)}]]

    # A clock gate drives a subtree of its own, so its input is early by
    # design. It counts for the insertion delay but not for the skew.
    if {$kind ne "gate" && ($earliest eq "" || $arrival < [lindex $earliest 0])} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }

  if {$earliest eq ""} {
    fail "$port reaches no flop, latch or macro"
  }
  set low  [lindex $earliest 0]
  set high [lindex $latest 0]
  set skew [expr {$high - $low}]
  set result pass
  if {$high > $insertion_max} {
    lappend misses "$port insertion delay [format %.3f $high] ns at [lindex $latest 1] exceeds $insertion_max ns"
    set result FAIL
  }
  if {$skew > $skew_max} {
    lappend misses "$port skew [format %.3f $skew] ns between [lindex $earliest 1] and [lindex $latest 1] exceeds $skew_max ns"
    set result FAIL
  }
  puts [format "%-10s %6d %6d %6d %6d %6d %9.3f %9.3f %8.3f  %s" $port \
    [llength $sinks($port)] [dict get $count flop] [dict get $count latch] \
    [dict get $count gate] [dict get $count macro] $low $high $skew $result]
  set spans {}
  dict for {kind span} $range {
    lappend spans [format "%s %.3f to %.3f" $kind {*}$span]
  }
  puts "  [join $spans {, }] ns"
  puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"

  # Slew at the sink pins and at the gate outputs, which drive a subtree
  set sink_slew {0.0 -}
  set gate_slew {0.0 -}
  foreach sink $sinks($port) {
    lassign $sink pin kind inverted
    set pins [list $pin]
    if {$kind eq "gate"} {
      set pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
    }
    foreach measured $pins {
      set slew [get_property $measured slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $measured]"
      }
      if {$kind eq "gate" && $slew > [lindex $gate_slew 0]} {
        set gate_slew [list $slew [get_full_name $measured]]
      } elseif {$kind ne "gate" && $slew > [lindex $sink_slew 0]} {
        set sink_slew [list $slew [get_full_name $measured]]
      }
    }
  }
  puts [format "  slew: sinks %.3f ns at %s, gate outputs %.3f ns at %s" {*}$sink_slew {*}$gate_slew]
}

foreach miss $misses {
  puts "clock_tree: $miss"
}
if {[llength $misses] > 0} {
  fail "limits missed in mode $::env(MODE) at the $corner corner"
}
puts "CLOCK_TREE PASS"
