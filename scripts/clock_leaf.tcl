# ==========================================================================
# clock_leaf.tcl : clock arrivals at one leaf, one corner
# ==========================================================================

set side       $::env(SIDE)
set corner     $::env(CORNER)
set sink_name  $::env(LEAF_SINK)
set leaf_name  $::env(LEAF_NET)
set out_file   $::env(OUT)

proc fail {message} {
  puts "CLOCK_LEAF FAIL $message"
  exit 1
}

foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
if {$sink_name eq "" && $leaf_name eq ""} {
  fail "neither LEAF_SINK nor LEAF_NET is set"
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design xde
read_spef $::env(SPEF)

# The port budgets of the SDC follow the built tree, as in the clock tree
# check, so the arrivals here are the ones that check measures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Leaf net
# --------------------------------------------------------------------------

# A register's name also finds its synthesized flop (NAME$_DFF_PN0_).
set sink_cell ""
set sink_net ""
if {$sink_name ne ""} {
  set sink_cell [get_cells -quiet $sink_name]
  if {[llength $sink_cell] == 0} {
    set sink_cell [get_cells -quiet "${sink_name}\$*"]
  }
  if {[llength $sink_cell] > 1} {
    fail "$sink_name matches [llength $sink_cell] cells"
  }
}
if {[llength $sink_cell] == 1} {
  foreach pin [get_pins -of_objects $sink_cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set sink_net [get_nets -quiet -of_objects $pin]
    }
  }
  if {$sink_net in {"" NULL}} {
    fail "[get_full_name $sink_cell] has no net on its CLK pin"
  }
  set sink_net [get_full_name $sink_net]
} elseif {$leaf_name eq ""} {
  fail "no cell $sink_name in $::env(NETLIST)"
}
if {$leaf_name eq ""} {
  set leaf_name $sink_net
}
set leaf [get_nets -quiet $leaf_name]
if {[llength $leaf] != 1} {
  fail "no net $leaf_name in $::env(NETLIST)"
}

# Back from the leaf to its clock port through buffers, inverters and
# clock gates, counting the inversions
set net $leaf
set stages 0
set inverted 0
set driver ""
while {[llength [get_ports -quiet -of_objects $net]] == 0} {
  set outputs [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $outputs] != 1} {
    fail "[get_full_name $net] has [llength $outputs] drivers on the way to its clock port"
  }
  set cell [get_cells -of_objects $outputs]
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$driver eq ""} {
    set driver [list [get_full_name $outputs] $master]
  }
  set through ""
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      if {$pin_name eq "CLK"} {
        set through $pin
      }
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set through $pin
    }
  }
  if {$through eq ""} {
    fail "[get_full_name $outputs] of $master is no clock buffer, inverter or gate"
  }
  if {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    set inverted [expr {1 - $inverted}]
  }
  set net [get_nets -of_objects $through]
  incr stages
  if {$stages > 64} {
    fail "no clock port within 64 stages of $leaf_name"
  }
}
set clock [get_full_name [get_ports -of_objects $net]]

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

# The clock's rising edge reaches the leaf as a fall behind an odd number
# of inverters.
set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
set sinks {}
foreach pin [get_pins -quiet -of_objects $leaf -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[regexp {^sg13g2_s?lgcp_} $master] && $pin_name eq "CLK"} {
    set kind gate
  } elseif {[regexp {^sg13g2_s?df} $master] && $pin_name eq "CLK"} {
    set kind flop
  } elseif {[regexp {^sg13g2_dl[hl]r?q?_} $master] && $pin_name in {GATE GATE_N}} {
    set kind latch
  } elseif {[regexp {^RM_IHPSG13_} $master] && $pin_name eq "A_CLK"} {
    set kind macro
  } elseif {[regexp {^sg13g2_antenna} $master]} {
    continue
  } else {
    fail "$leaf_name drives [get_full_name $pin] of $master, which is no clock sink"
  }
  set arrival [get_property $pin $edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list [get_full_name $pin] $kind $arrival]
}
if {[llength $sinks] == 0} {
  fail "$leaf_name has no clock sinks"
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set handle [open $out_file w]
puts $handle "side     $side"
puts $handle "corner   $corner"
puts $handle "netlist  $::env(NETLIST)"
puts $handle "spef     $::env(SPEF)"
puts $handle "sdc      $::env(SDC)"
puts $handle "net      $leaf_name"
puts $handle "clock    $clock"
puts $handle "driver   [join $driver { }]"
puts $handle "stages   $stages"
puts $handle "inverted $inverted"
if {$sink_net ne ""} {
  puts $handle "sink_net [get_full_name $sink_cell] $sink_net"
}
foreach sink $sinks {
  puts $handle [format "sink     %s %s %.4f" {*}$sink]
}
close $handle

puts "clock_leaf: $side, corner $corner, $::env(NETLIST) with $::env(SPEF)"
puts "clock_leaf: $leaf_name of $clock, driven by [lindex $driver 0] ([lindex $driver 1]), $stages stages from the port"
foreach sink $sinks {
  puts [format "  %-60s %-6s %8.3f" {*}$sink]
}
puts "CLOCK_LEAF PASS"
