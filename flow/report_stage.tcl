# ==========================================================================
# report_stage.tcl : timing and clock tree of a saved stage
# ==========================================================================

# One corner per session, so that no figure mixes the slow and fast views
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A written SDC names the slow library in set_driving_cell, which a
# session of another corner does not have, so the cell is taken from the
# corner that is loaded.
set handle [open $::env(SDC) r]
set constraints [regsub -all -line {^(set_driving_cell.*) -library \S+} [read $handle] {\1}]
close $handle
set corner_sdc [file rootname $::env(REPORT)].sdc
set handle [open $corner_sdc w]
puts $handle $constraints
close $handle
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef           { read_spef $::env(SPEF) }
  default        { error "PARASITICS must be placement, global_routing or spef" }
}

set report [open $::env(REPORT) w]

proc both {text} {
  global report
  puts $text
  puts $report $text
}

proc worst {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

both [format "%-5s setup wns %8.3f  tns %10.3f" $corner [worst_slack -max] [total_negative_slack -max]]
both [format "%-5s hold  wns %8.3f  tns %10.3f" $corner [worst_slack -min] [total_negative_slack -min]]
both ""

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sinks [all_registers -clock_pins]
foreach macro $macros {
  lappend sinks {*}[get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
}

both "clock tree at $corner (ns, late arrival and worst slew at the sinks)"
both [format "%-10s %6s %8s %8s %8s %8s %s" clock sinks earliest latest skew slew macros]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set macro_arrivals {}
  set worst_slew 0.0
  foreach pin $sinks {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals $arrival
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[get_property [get_property $pin liberty_port] name] eq "A_CLK"} {
      lappend macro_arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    both [format "%-10s %6d  no sinks reached" $name 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set macro_range "-"
  if {[llength $macro_arrivals] > 0} {
    set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  both [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %s" $name [llength $arrivals] $low $high \
    [expr {$high - $low}] $worst_slew $macro_range]
}
both ""

# --------------------------------------------------------------------------
# Hold at the SRAM inputs
# --------------------------------------------------------------------------

both "hold slack at SRAM inputs, $corner (ns)"
both [format "%-10s %6s %8s %8s" pin count worst failing]
set groups [dict create]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set base [regsub {\[.*} [get_property $pin lib_pin_name] ""]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6} {
      dict lappend groups $base $slack
    }
  }
}
foreach base [lsort [dict keys $groups]] {
  set slacks [dict get $groups $base]
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
    }
  }
  both [format "%-10s %6d %8s %8d" $base [llength $slacks] [worst $slacks] $failing]
}
both ""

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

foreach {kind delay} {setup max hold min} {
  both "worst $kind paths, $corner (ns)"
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $paths 0 9] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    both [format "%8.3f  %s -> %s" $slack $start $end]
  }
  both ""
}

close $report
