# ==========================================================================
# held_clocks.tcl : clock wires held through an ECO's detailed route
# ==========================================================================

# The router moves the wires of ordinary nets next to its changes, clock
# trunks and leaves included (clknet_leaf_1__00725_ in the first two-way
# ECO of release 1.6), and wire type FIXED or dont_touch do not stop it.
# Each clock net that still has its wire is therefore made special for the
# route: its shapes become special wires, which the router keeps as fixed
# shapes, and the wire itself is detached and attached again afterwards.
# A net whose wire was taken off (the leaf that receives the sticky flop)
# is routed again whole.

proc held_clock_rects {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {($x1 - $x0) % 2 == 0 || ($y1 - $y0) % 2 == 0} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list [list $x0 $y0 [expr {$x1 - 1}] $y1] [list [expr {$x0 + 1}] $y0 $x1 $y1]]
  }
  return [list [list $x0 $y0 $x1 [expr {$y1 - 1}]] [list $x0 [expr {$y0 + 1}] $x1 $y1]]
}

# The router keeps only the default spacing to a special wire, so a new
# wire may pass a clock trunk at the kit's spacing rather than at the
# trunk's doubled rule. Blockages with the rule's spacing were tried, and
# the router then counted each held shape inside one as a violation.

proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        incr boxes
      } else {
        foreach rect [held_clock_rects [$shape getBox]] {
          odb::dbSBox_create $swire [$shape getTechLayer] {*}$rect NONE
          incr boxes
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "ECO held clock nets: [llength $held] with $boxes shapes"
  return $held
}

proc release_clock_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  puts "ECO released clock nets: [llength $held]"
}

# A new cell whose pin the held wires shut in (DRT-0073) is placed again
# on the nearest other run of fill that fits it, and the route is tried
# again. Only cells listed in ::movable_cells move; fill_run and
# ::rows_of_fill come from the calling script.
proc place_again {name} {
  set block [ord::get_db_block]
  if {![dict exists $::movable_cells $name]} {
    utl::error ECO 60 "pin of $name shut in by held wiring, and $name is not a cell of the ECO"
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set run [fill_run $x $y [[$inst getMaster] getWidth]]
  if {$run eq {}} {
    utl::error ECO 61 "no other run of fill for $name"
  }
  lassign $run row first last start
  set fills [dict get $::rows_of_fill $row]
  set orient [[lindex $fills $first 2] getOrient]
  foreach entry [lrange $fills $first $last] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set ::rows_of_fill $row [lreplace $fills $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
  puts [format "ECO placed again: %s moved %.2f um, its pin was shut in" $name \
    [expr {(abs($start - $x) + abs($row - $y)) / double([$block getDbUnitsPerMicron])}]]
}

proc route_with_held_clocks {route_args attempts} {
  for {set attempt 1} {1} {incr attempt} {
    set held [hold_clock_wires]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    release_clock_wires $held
    if {!$failed} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline {No access point for ([^/ ]+)/} $log] {
      lappend names $name
    }
    if {[llength $names] == 0 || $attempt >= $attempts} {
      error $message
    }
    global_route -start_incremental
    foreach name [lsort -unique $names] {
      place_again $name
    }
    source $::env(FASTROUTE_TCL)
    global_route -end_incremental
  }
}
