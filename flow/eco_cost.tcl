# ==========================================================================
# eco_cost.tcl : slack of the ECO's endpoints, one corner, one mode
# ==========================================================================

# Inputs (environment): ODB, SDC (a mode's source constraints), LIBS (one
# corner), SPEF, DELAY (max for setup, min for hold), ENDPOINTS, REPORT,
# PATHS and PLATFORM_DIR.
#
# The ECO's cone is every timing endpoint in the fan-out of the cells that
# the ECO adds (named eco_*, and the sticky flop). A run on the ECO layout
# with ENDPOINTS unset writes that list to ENDPOINTS_OUT; a run on the base
# layout reads it as ENDPOINTS, so that both layouts are timed at the same
# endpoints. REPORT gets one line for each endpoint: its group, slack,
# worst slack through the ECO's cells ("-" on the base), startpoint and the
# pin itself, or "absent" where the layout has no such pin. PATHS gets the full report of the worst path of each group, which
# flow/path_groups.py splits into skew, cells and wires.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set delay $::env(DELAY)
if {$delay ni {max min}} {
  error "DELAY must be max or min"
}

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

# A metal-only ECO lists the spare cells that it took in SPARE_USES (edit
# cell, function, spare), the spare flop of the sticky alarm among them.
set spare_cells {}
set sticky_spare ""
if {[info exists ::env(SPARE_USES)] && $::env(SPARE_USES) ne ""} {
  set handle [open $::env(SPARE_USES) r]
  foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign $line edit kind spare
    lappend spare_cells $spare
    if {$kind eq "FLOP"} {
      set sticky_spare $spare
    }
  }
  close $handle
  if {[llength $spare_cells] == 0} {
    error "eco_cost: no spare cells in $::env(SPARE_USES)"
  }
}

proc eco_cells {} {
  if {[llength $::spare_cells] > 0} {
    return [get_cells $::spare_cells]
  }
  return [get_cells -quiet {eco_* u_regs.alarm_sticky_q*}]
}

if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set handle [open $::env(ENDPOINTS) r]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
} else {
  set sources {}
  foreach cell [eco_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend sources $pin
    }
  }
  if {[llength $sources] == 0} {
    error "eco_cost: no ECO cells in $::env(ODB)"
  }
  set names {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    lappend names [plain [get_full_name $pin]]
  }
  set names [lsort -unique $names]
  set handle [open $::env(ENDPOINTS_OUT) w]
  puts $handle [join $names "\n"]
  close $handle
}
puts "eco_cost: [llength $names] endpoints"

# The group of an endpoint: the registers that the ECO plan names, then the
# unit of any other register or port.
proc group_of {name} {
  set rules {
    u_regs.alarm_sticky_q*   alarm_sticky_q
    u_regs.ack_rdata_q?8?*   ack_rdata_q_8
    u_fetch.job_abandon_q*   job_abandon_q
    u_fetch.pf_want_q*       pf_want_q
    u_fetch.cmd_discard_q*   cmd_discard_q
    u_fetch.cq_discard_q*    cq_discard_q
    u_mac.*                  mac
  }
  if {$::sticky_spare ne ""} {
    set rules [concat [list $::sticky_spare* alarm_sticky_q] $rules]
  }
  foreach {pattern group} $rules {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return "other_$unit"
  }
  return other
}

# Each path group gives its own worst path.
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# --------------------------------------------------------------------------
# Slack of each endpoint
# --------------------------------------------------------------------------

# Output pins of the ECO's cells, for the worst path through them
set eco_pins {}
foreach cell [eco_cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend eco_pins $pin
  }
}

set report [open $::env(REPORT) w]
set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0]]
puts $report [format "# %s, %s, %s: design wns %.3f ns, tns %.3f ns, %d failing endpoints" \
  [expr {$delay eq "max" ? "setup" : "hold"}] [file tail $::env(SDC)] [file tail [lindex $::env(LIBS) 0]] \
  [worst_slack -$delay] [total_negative_slack -$delay] $failing]
set worst [dict create]
foreach name $names {
  set group [group_of $name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    puts $report [format "%-16s %9s %9s  %-48s %s" $group absent - - $name]
    continue
  }
  set path [worst_path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 \
    -endpoint_path_count 1]]
  if {$path eq ""} {
    puts $report [format "%-16s %9s %9s  %-48s %s" $group untimed - - $name]
    continue
  }
  set slack [get_property $path slack]
  set start [plain [get_full_name [get_property $path startpoint]]]
  set via -
  if {[llength $eco_pins]} {
    set through [worst_path [find_timing_paths -path_delay $delay -through $eco_pins -to $pin \
      -group_path_count 1 -endpoint_path_count 1]]
    if {$through ne ""} {
      set via [format %.3f [get_property $through slack]]
    }
  }
  puts $report [format "%-16s %9.3f %9s  %-48s %s" $group $slack $via $start $name]
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $path]
  }
}
close $report

# --------------------------------------------------------------------------
# Worst path of each group
# --------------------------------------------------------------------------

set paths [open $::env(PATHS) w]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack path
  puts $paths "GROUP $group"
  sta::redirect_string_begin
  report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3
  puts $paths [sta::redirect_string_end]
  puts $paths "END GROUP $group"
}

# The port path that the ECO adds into cmd_discard_q
set ready [get_ports -quiet flash_cmd_ready]
set discard [get_pins -quiet -of_objects [get_cells -quiet u_fetch.cmd_discard_q*] -filter "direction == input"]
if {[llength $ready] && [llength $discard]} {
  set path [worst_path [find_timing_paths -path_delay $delay -from $ready -to $discard -group_path_count 1]]
  if {$path ne ""} {
    puts [format "eco_cost: flash_cmd_ready to cmd_discard_q %s slack %.3f" $delay [get_property $path slack]]
    puts $paths "GROUP port_flash_cmd_ready"
    sta::redirect_string_begin
    report_checks -path_delay $delay -from $ready -to $discard \
      -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3
    puts $paths [sta::redirect_string_end]
    puts $paths "END GROUP port_flash_cmd_ready"
  } else {
    puts "eco_cost: no path from flash_cmd_ready to cmd_discard_q"
  }
}
close $paths
