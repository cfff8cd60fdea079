# ==========================================================================
# grade_repair.tcl : repair of the two-way ECOs' own cells
# ==========================================================================

read_db $::env(EDIT_ODB)
set block [ord::get_db_block]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

proc report_state {label} {
  puts [format "ECO repair %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# --------------------------------------------------------------------------
# Base cells and nets are held
# --------------------------------------------------------------------------

# Only the ECO's own cells may be sized, and only nets that reach them may
# take buffers, so every base cell keeps its master, place and wires.
proc is_eco {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match eco_* $name] || [string match u_regs.alarm_sticky_q* $name]}]
}

set eco_cells {}
set base_status [dict create]
set base_master [dict create]
foreach inst [$block getInsts] {
  if {[is_eco $inst]} {
    lappend eco_cells $inst
    dict set base_master $inst [[$inst getMaster] getName]
    continue
  }
  dict set base_status $inst [$inst getPlacementStatus]
  $inst setDoNotTouch 1
}
set held_nets 0
foreach net [$block getNets] {
  set eco_pin 0
  foreach iterm [$net getITerms] {
    if {[is_eco [$iterm getInst]]} {
      set eco_pin 1
      break
    }
  }
  if {!$eco_pin} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set base_count [dict size $base_status]
puts "ECO repair: [llength $eco_cells] ECO cells free, $base_count base cells and $held_nets nets held"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

report_state before
global_route -start_incremental

# The limits keep 20% in hand, as the routed repair of the base flow does,
# and setup aims at the grade's routed margin of 0.2 ns on both levels.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
repair_timing -hold -hold_margin 0.1
report_state repaired

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------

set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $base_status $inst]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  if {![dict exists $base_master $inst]} {
    incr added
    lappend changed $inst
  } elseif {[dict get $base_master $inst] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
    puts "ECO repair resized: [$inst getName] [dict get $base_master $inst] -> [[$inst getMaster] getName]"
  }
}
# Each changed cell takes the place of the run of abutting fill cells
# nearest its repaired place that is as wide as itself, so that no base
# cell moves and the rest of the fill stays; the place it leaves is filled
# again at the end.
set fill_masters $::env(FILL_CELLS)
set rows_of_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lassign [$inst getLocation] x y
    dict lappend rows_of_fill $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y fills} $rows_of_fill {
  dict set rows_of_fill $y [lsort -integer -index 0 $fills]
}

proc fill_run {x y width} {
  global rows_of_fill
  set best {}
  set best_cost 1e18
  dict for {row fills} $rows_of_fill {
    set dy [expr {abs($row - $y)}]
    if {$dy >= $best_cost} continue
    for {set first 0} {$first < [llength $fills]} {incr first} {
      lassign [lindex $fills $first] start
      set end $start
      set last $first
      while {$last < [llength $fills]} {
        lassign [lindex $fills $last] fx fw
        if {$fx != $end} break
        set end [expr {$fx + $fw}]
        if {$end - $start >= $width} break
        incr last
      }
      if {$end - $start < $width} continue
      set cost [expr {$dy + abs($start - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $first $last $start]
      }
    }
  }
  return $best
}

set removed_fill 0
foreach inst $changed {
  lassign [$inst getLocation] x y
  set run [fill_run $x $y [[$inst getMaster] getWidth]]
  if {$run eq {}} {
    utl::error ECO 20 "no run of fill wide enough for [$inst getName]"
  }
  lassign $run row first last start
  set fills [dict get $rows_of_fill $row]
  set orient [[lindex $fills $first 2] getOrient]
  foreach entry [lrange $fills $first $last] {
    set fill [lindex $entry 2]
    dict unset base_status $fill
    $fill setDoNotTouch 0
    odb::dbInst_destroy $fill
    incr removed_fill
  }
  dict set rows_of_fill $row [lreplace $fills $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus LOCKED
  puts [format "ECO repair place: %s moved %.2f um" [$inst getName] \
    [expr {(abs($start - $x) + abs($row - $y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "ECO repair fill: $removed_fill fill cells taken out"

check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $base_status $inst]} {
    $inst setPlacementStatus [dict get $base_status $inst]
    $inst setDoNotTouch 0
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "ECO repair cells: $added added, $resized resized"
set ::movable_cells [dict create]
foreach inst $changed {
  dict set ::movable_cells [$inst getName] 1
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO repair nets: [dict size $rerouted] rerouted"

source $::env(FASTROUTE_TCL)
global_route -end_incremental

# Every clock wire but the rerouted leaf is held (eco/held_clocks.tcl)
source [file join [file dirname [info script]] held_clocks.tcl]
route_with_held_clocks [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                             -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                             -output_drc $::env(ECO_REPORTS)/drc.rpt \
                             -droute_end_iter 64 -verbose 1] 4

check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt

# --------------------------------------------------------------------------
# Fill, supplies and outputs
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(ECO_ODB)
write_def $::env(ECO_DEF)
