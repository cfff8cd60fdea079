# ==========================================================================
# report_gates.tcl : clock-gating checks of a saved stage
# ==========================================================================

# One corner per session, as in report_stage.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set handle [open $::env(SDC) r]
set constraints [regsub -all -line {^(set_driving_cell.*) -library \S+} [read $handle] {\1}]
close $handle
set stage_sdc [file rootname $::env(REPORT)].sdc
set handle [open $stage_sdc w]
puts $handle $constraints
close $handle
read_sdc $stage_sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(PARASITICS)

set report [open $::env(REPORT) w]

# Setup of each gate's enable, and the clock below the gate: the latest
# arrival at its sinks against the arrival at the gate, which the enable
# loses on a built tree.
puts $report [format "%-40s %8s %8s %8s %6s  %s" gate slack clock below sinks start]
set worst 1e9
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
foreach cell [lsort [lmap gate $gates {get_full_name $gate}]] {
  set paths [find_timing_paths -to [get_pins $cell/GATE] -path_delay max]
  if {[llength $paths] == 0} {
    puts "GATES FAIL no timed path to $cell/GATE"
    exit 1
  }
  set slack 1e9
  foreach path $paths {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  set worst [expr {min($worst, $slack)}]
  set gate_clock [get_property [get_pins $cell/CLK] arrival_max_rise]
  set latest $gate_clock
  set sinks 0
  set nets [get_nets -of_objects [get_pins $cell/GCLK]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set load [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $load ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
        incr sinks
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  puts $report [format "%-40s %8.3f %8.3f %8.3f %6d  %s" $cell $slack $gate_clock \
    [expr {$latest - $gate_clock}] $sinks $start]
}
puts $report [format "worst gate enable slack %.3f ns" $worst]
close $report
puts "GATES DONE worst [format %.3f $worst]"
