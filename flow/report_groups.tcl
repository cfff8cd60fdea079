# ==========================================================================
# report_groups.tcl : setup misses by endpoint group, one corner
# ==========================================================================

# Inputs (environment): ODB, SDC, LIBS (one corner), PARASITICS (placement
# or global_routing, or spef with SPEF), CLOCKS (ideal or propagated), SLACK_MAX (ns, 0 for
# the failing endpoints), REPORT, PATHS and PLATFORM_DIR. Every endpoint
# with a setup slack below SLACK_MAX is put in one
# group, by the first rule of group_of that matches. For the worst path of
# each group, PATHS gets the full report with slew, load and the clock
# network, which flow/path_groups.py splits into skew, cells and wires.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# With a built tree, the port budgets of the sign-off procedures refer to
# the clock arrival at a register, so they must know it before the SDC.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}

# A written SDC names the slow library in set_driving_cell; the cell is
# taken from the corner that is loaded. A source SDC is read where it is.
set handle [open $::env(SDC) r]
set text [read $handle]
close $handle
if {[regexp -line {^set_driving_cell.* -library } $text]} {
  set local_sdc [file rootname $::env(REPORT)].sdc
  set handle [open $local_sdc w]
  puts $handle [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
  close $handle
  read_sdc $local_sdc
} else {
  read_sdc $::env(SDC)
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(CLOCKS) ne "ideal"} {
  error "CLOCKS must be ideal or propagated"
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef           { read_spef $::env(SPEF) }
  default        { error "PARASITICS must be placement, global_routing or spef" }
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# The group of a path, from its clocks, its start and its end. The order
# matters: a port or crossing path is that first, then the SRAM and reset
# paths, then the units by the register that captures.
proc group_of {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  if {[catch {
    set launch  [get_property [get_property $path_end startpoint_clock] full_name]
    set capture [get_property [get_property $path_end endpoint_clock] full_name]
  }]} {
    set launch none
    set capture none
  }
  set start_port [expr {[llength [get_ports -quiet $start]] > 0}]
  set end_port   [expr {[llength [get_ports -quiet $end]] > 0}]
  if {$start_port || $end_port} {
    return ports
  }
  if {$launch ne $capture} {
    return crossings
  }
  set end_cell   [get_property [get_property $end_pin instance] ref_name]
  set start_cell [get_property [get_property $start_pin instance] ref_name]
  if {[string match RM_IHPSG13_* $start_cell]} {
    return sram_read
  }
  if {[string match RM_IHPSG13_* $end_cell]} {
    return sram_write
  }
  set end_port_name [get_property $end_pin name]
  if {$end_port_name eq "RESET_B" || [string match *u_reset_sync* $start]} {
    return reset_recovery
  }
  if {[string match u_mac.state* $end] && ([string match u_key.* $start] || [string match *commit* $start])} {
    return key_commit_to_mac_state
  }
  if {[string match *u_key_step* $end] || [string match *round_key* $end] || [string match *rk_q* $end]} {
    return key_step
  }
  if {[string match u_ctr.* $end]} {
    return ctr_round
  }
  if {[string match u_mac.* $end]} {
    return mac_round
  }
  if {[string match u_tag_cache.* $end]} {
    return tag_block
  }
  if {[regexp {^(u_[a-z_]+)\.} $end -> unit]} {
    return "other_$unit"
  }
  return other
}

set report [open $::env(REPORT) w]
proc both {text} {
  global report
  puts $text
  puts $report $text
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
set groups {}
foreach path_end $ends {
  set group [group_of $path_end]
  set slack [get_property $path_end slack]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 $slack $path_end]
  }
  lassign [dict get $groups $group] count tns wns worst
  incr count
  set tns [expr {$tns + min($slack, 0.0)}]
  if {$slack < $wns} {
    set wns $slack
    set worst $path_end
  }
  dict set groups $group [list $count $tns $wns $worst]
}

both [format "setup wns %.3f ns, tns %.3f ns (%s clocks, %s parasitics)" \
  [worst_slack -max] [total_negative_slack -max] $::env(CLOCKS) $::env(PARASITICS)]
both [format "%d endpoints with setup slack under %.3f ns" [llength $ends] $::env(SLACK_MAX)]
both [format "%-26s %9s %11s %8s" group wns_ns tns_ns endpoints]
set order [lsort -real -index 1 [lmap {name entry} $groups {list $name [lindex $entry 2]}]]
set paths [open $::env(PATHS) w]
foreach item $order {
  set name [lindex $item 0]
  lassign [dict get $groups $name] count tns wns worst
  both [format "%-26s %9.3f %11.3f %8d" $name $wns $tns $count]
  set from [get_full_name [get_property $worst startpoint]]
  set to   [get_full_name [get_property $worst endpoint]]
  puts $paths "GROUP $name"
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3
  puts $paths [sta::redirect_string_end]
  puts $paths "END GROUP $name"
}
close $paths

# --------------------------------------------------------------------------
# SRAM clock pins against their capture flops
# --------------------------------------------------------------------------

# Each macro's read data is captured by the cap_q flops of its wrapper. A
# macro clocked later than them loses that time from a read path that has
# 0.66 ns for wire at 6.667 ns, so the late arrival at A_CLK is compared
# with the earliest and latest late arrival at their clock pins.
both ""
both [format "%-52s %7s %7s %7s %6s" "SRAM clock, late rise arrival (ns)" A_CLK cap_min cap_max flops]
set earliest_margin ""
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set wrapper [regsub {\.u_sram\.u_macro$|\.u_macro$} $name ""]
  set clock_pin [get_pins $name/A_CLK]
  set at [get_property $clock_pin arrival_max_rise]
  set flops [get_cells -quiet "$wrapper.cap_q*"]
  if {[llength $flops] == 0} {
    both [format "%-52s %7.3f %7s %7s %6d" $name $at - - 0]
    continue
  }
  set arrivals [lmap flop $flops {get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  both [format "%-52s %7.3f %7.3f %7.3f %6d" $name $at $low $high [llength $flops]]
  set margin [expr {$low - $at}]
  if {$earliest_margin eq "" || $margin < $earliest_margin} {
    set earliest_margin $margin
  }
}
if {$earliest_margin ne ""} {
  both [format "least (capture flop earliest - macro clock): %.3f ns" $earliest_margin]
}
close $report
