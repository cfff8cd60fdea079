# ==========================================================================
# alarm_layout.tcl : alarm ECO on the routed base database
# ==========================================================================

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Base cells stay where they are
# --------------------------------------------------------------------------

# Each base cell gets its own status back after placement, so the macros
# stay FIXED and the rest PLACED as in the base.
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set base_count [llength [$block getInsts]]

global_route -start_incremental

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

source $::env(EDITS)

# --------------------------------------------------------------------------
# Gates left without loads by the edits
# --------------------------------------------------------------------------

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_dead $inst]} continue
    set dead_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lappend dead_nets $net
      } else {
        lappend eco_touched [$net getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $dead_nets {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set again 1
  }
}
puts "ECO swept: [llength $swept] dead cells"

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new {
    if {[$inst isPlaced] && $pass < 3} continue
    set centre [neighbour_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_new {
  if {![$inst isPlaced]} {
    utl::error ECO 5 "[$inst getName] has no placed neighbour"
  }
}

# Each new cell takes the place of a run of abutting fill cells at least
# as wide as itself, the run nearest the centre of its pins, so that no
# base cell moves and the rest of the fill stays as in the base.
set micron [$block getDbUnitsPerMicron]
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
foreach inst $eco_new {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set run [fill_run $x $y $width]
  if {$run eq {}} {
    utl::error ECO 6 "no run of fill wide enough for [$inst getName]"
  }
  lassign $run row first last start
  set fills [dict get $rows_of_fill $row]
  set orient [[lindex $fills $first 2] getOrient]
  foreach entry [lrange $fills $first $last] {
    odb::dbInst_destroy [lindex $entry 2]
    incr removed_fill
  }
  dict set rows_of_fill $row [lreplace $fills $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus LOCKED
}
puts "ECO fill: $removed_fill fill cells taken out"

check_placement -verbose

foreach inst [$block getInsts] {
  if {[dict exists $base_status $inst]} {
    $inst setPlacementStatus [dict get $base_status $inst]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells: [llength $eco_new] added to $base_count"
set ::movable_cells [dict create]
foreach inst $eco_new {
  dict set ::movable_cells [$inst getName] 1
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

set rerouted 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO nets: $rerouted rerouted"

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
