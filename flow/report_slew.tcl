# ==========================================================================
# report_slew.tcl : data transition against its limit, one corner
# ==========================================================================

set corner $::env(CORNER)
set limit  $::env(SLEW_LIMIT)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A written SDC names the slow library in set_driving_cell. The project's
# own constraints source their neighbours, so they are read in place.
set handle [open $::env(SDC) r]
set text [read $handle]
close $handle
if {[regexp -line {^set_driving_cell.* -library } $text]} {
  set corner_sdc [file rootname $::env(REPORT)].sdc
  set handle [open $corner_sdc w]
  puts $handle [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
  close $handle
  read_sdc $corner_sdc
} else {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  spef           { read_spef $::env(SPEF) }
  default        { error "PARASITICS must be placement, global_routing or spef" }
}

# --------------------------------------------------------------------------
# Worst pin against its own limit
# --------------------------------------------------------------------------

set report [open $::env(REPORT) w]
set violations [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew
set check [sta::redirect_string_end]
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $check \
        -> worst_name worst_limit worst_slew worst_slack]} {
  error "report_slew: no worst pin in the slew check:\n$check"
}
puts $report [format "%-5s worst_slew %s limit %s pin %s" $corner $worst_slew $worst_limit $worst_name]
puts $report [format "%-5s pins_over_limit %d" $corner $violations]

# --------------------------------------------------------------------------
# Nets above the design limit and above the repair target
# --------------------------------------------------------------------------

# A net counts once, at its worst pin. The driver, its fan-out and the
# span of its pins show whether drive, fan-out or length is the cause.
# NETS names a file of nets, each of which is then listed with its load
# whatever its slew (the nets that an ECO drives or loads).
set target [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set listed [dict create]
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set handle [open $::env(NETS)]
  foreach name [split [read $handle] "\n"] {
    if {[string trim $name] ne ""} {
      dict set listed [string trim $name] 1
    }
  }
  close $handle
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set over_limit 0
set over_target 0
set rows {}
set tree_nets {}
set nets [$block getNets]
if {[dict size $listed] > 0} {
  set nets {}
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    } elseif {[info exists ::env(NETS_NEW)] && $::env(NETS_NEW) eq "skip"} {
      puts $report [format "%-5s new_net %s" $corner $name]
    } else {
      error "report_slew: listed net $name is not in the layout"
    }
  }
}
set cell_worst 0.0
set cell_worst_net "-"
foreach net $nets {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set worst 0.0
  set driver "-"
  set master "-"
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
      set master [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {$port ne ""} {
      set slew [get_property $port slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set master "port"
    }
  }
  if {$type ne "CLOCK" && $worst > $cell_worst} {
    set cell_worst $worst
    set cell_worst_net [$net getName]
  }
  if {$worst <= $target && [dict size $listed] == 0} {
    continue
  }
  if {$worst > $target} {
    incr over_target
  }
  if {$worst > $limit} {
    incr over_limit
  }
  set span 0.0
  if {[llength $xs] > 1} {
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  set load [get_property [get_nets -quiet [$net getName]] capacitance]
  if {$load eq ""} {
    set load 0.0
  }
  lappend rows [list $worst [$net getName] $driver $master $loads $span [expr {1000.0 * $load}]]
}
puts $report [format "%-5s nets_over_limit %d nets_over_target %d target %.3f" $corner $over_limit $over_target $target]
puts $report [format "%-5s worst_data_net_slew %.3f net %s" $corner $cell_worst $cell_worst_net]
puts $report ""
puts $report [format "%-8s %-44s %-22s %6s %8s %8s  %s" slew_ns driver cell loads load_fF span_um net]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row worst name driver master loads span load
  puts $report [format "%-8.3f %-44s %-22s %6d %8.1f %8.1f  %s" $worst $driver $master $loads $load $span $name]
}
close $report
puts "report_slew: [exec head -3 $::env(REPORT)]"
