# ==========================================================================
# report_place.tcl : placed timing at the slow corner
# ==========================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]

proc both {text} {
  global report
  puts $text
  puts $report $text
}

# Splits the data arrival of a path into cell arcs and wires between them.
proc path_shares {path_end} {
  set cell 0.0
  set wire 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delta [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output" && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delta}]
      } else {
        set cell [expr {$cell + $delta}]
        incr levels
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cell $wire $levels]
}

proc path_line {path_end} {
  lassign [path_shares $path_end] cell wire levels
  set total [expr {max($cell + $wire, 1e-3)}]
  set start [get_full_name [get_property $path_end startpoint]]
  return [format "%8.3f %7.3f %7.3f %4.0f%% %7.3f %4.0f%% %3d  %s -> %s" \
    [get_property $path_end slack] $total $cell [expr {100 * $cell / $total}] \
    $wire [expr {100 * $wire / $total}] $levels $start [get_full_name [get_property $path_end endpoint]]]
}

set header [format "%8s %7s %7s %5s %7s %5s %3s  %s" slack arrival cell "" wire "" lvl path]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

foreach corner {slow fast} {
  both [format "%-5s setup wns %8.3f  tns %10.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
}
both ""

# --------------------------------------------------------------------------
# Worst setup paths, slow corner
# --------------------------------------------------------------------------

# Ten endpoints of every path group, worst fifteen of all
set lines {}
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend lines [list [get_property $path_end slack] [path_line $path_end]]
}
both "worst setup paths, slow corner (ns)"
both $header
foreach entry [lrange [lsort -real -index 0 $lines] 0 14] {
  both [lindex $entry 1]
}
both ""

# --------------------------------------------------------------------------
# MAC state loop
# --------------------------------------------------------------------------

set state [get_cells -quiet u_mac.state*]
if {[llength $state] > 0} {
  both "MAC state to state, slow corner (ns)"
  both $header
  foreach path_end [find_timing_paths -corner slow -path_delay max -from $state -to $state -group_path_count 3] {
    both [path_line $path_end]
  }
  set worst [lindex [find_timing_paths -corner slow -path_delay max -from $state -to $state] 0]
  if {$worst ne ""} {
    puts $report ""
    sta::redirect_string_begin
    report_checks -corner slow -path_delay max -from $state -to $state -fields {slew cap fanout} -digits 3
    puts $report [sta::redirect_string_end]
  }
} else {
  both "no u_mac.state* registers"
}

# --------------------------------------------------------------------------
# Tag block by macro row
# --------------------------------------------------------------------------

# Worst setup path from the capture flops of each tag macro, the way macros
# into result_tag_q and the directory into the compare, rank and victim
# logic. Rows count from the south by the macros' places.
set tag_macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_256x64*"]
set block [ord::get_db_block]
set rows [lsort -real -unique [lmap macro $tag_macros {
  lindex [[$block findInst [get_full_name $macro]] getLocation] 1
}]]
both "tag block by macro row, slow corner (ns)"
both [format "%3s %-44s %s" row macro $header]
set tag_lines {}
set tag_ends [get_pins -quiet u_tag_cache.*/D]
foreach macro $tag_macros {
  set name [get_full_name $macro]
  set y [lindex [[$block findInst $name] getLocation] 1]
  set row [lsearch -exact -real $rows $y]
  if {[string match *u_dir* $name]} {
    set flops [get_cells -quiet u_tag_cache.dir_cap_q*]
  } else {
    set flops [get_cells -quiet "[regsub {\.u_sram\.u_macro$} $name {}].cap_q*"]
  }
  if {[llength $flops] == 0} {
    error "report_place: no capture flops found for $name"
  }
  set worst [lindex [find_timing_paths -corner slow -path_delay max -from $flops -to $tag_ends] 0]
  if {$worst eq ""} {
    error "report_place: no timed path from the capture flops of $name"
  }
  lappend tag_lines [list $row $name [path_line $worst]]
}
foreach entry [lsort -integer -index 0 $tag_lines] {
  lassign $entry row name line
  both [format "%3d %-44s %s" $row [regsub {^u_tag_cache\.} [regsub {\.u_sram\.u_macro$|\.u_macro$} $name {}] {}] $line]
}
if {[llength $tag_macros] > 0} {
  set all_flops [get_cells -quiet {u_tag_cache.dir_cap_q* u_tag_cache.g_way*cap_q*}]
  set worst [lindex [find_timing_paths -corner slow -path_delay max -from $all_flops -to $tag_ends] 0]
  puts $report ""
  sta::redirect_string_begin
  report_checks -corner slow -path_delay max -from [get_property $worst startpoint] \
    -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 3
  puts $report [sta::redirect_string_end]
}

close $report
