# ==========================================================================
# held_route.tcl : route changed nets around held wires
# ==========================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}

# The session reads the patched DEF itself, so that the splice can hold
# the routed DEF against it entry by entry.
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

set changed [dict create]
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 50 "changed net $name is not in $::env(PATCHED_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error ECO 51 "changed net $name is a special or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} {
  utl::error ECO 52 "no nets in $::env(CHANGED_NETS)"
}
puts "ECO changed nets: [dict size $changed]"

# --------------------------------------------------------------------------
# Held nets as special wires
# --------------------------------------------------------------------------

# A DEF special wire is a path on a centre line, so a rectangle that is odd
# in both directions can't be written. Such a patch is held as two
# overlapping rectangles, each one unit shorter along its longer side.
proc held_rects {box} {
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

# The router keeps only the default spacing to a special wire, where a
# clock trunk's non-default rule asks for more. Each metal shape of a held
# net with such a rule is therefore copied into a blockage that carries the
# rule's spacing on its layer.
proc rule_blockages {swire rule} {
  set block [ord::get_db_block]
  set blockages {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set boxes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
    foreach box $boxes {
      set layer [lindex $box 0]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set blockage [odb::dbObstruction_create $block {*}$box]
      $blockage setMinSpacing [$layer_rule getSpacing]
      lappend blockages $blockage
    }
  }
  return $blockages
}

# Every other net becomes special, each shape of its wire (segment, patch
# or via) a special box of the same size. The router loads special wires
# as fixed shapes, where it would move the wires of ordinary nets.
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets  0
set held_boxes 0
set blockages  {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
        incr held_boxes
      } else {
        set layer [$shape getTechLayer]
        foreach rect [held_rects [$shape getBox]] {
          odb::dbSBox_create $swire $layer {*}$rect NONE
          incr held_boxes
        }
      }
    }
    odb::dbWire_destroy $wire
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend blockages {*}[rule_blockages $swire [$net getNonDefaultRule]]
    }
  }
  $net setSpecial
  incr held_nets
}
puts "ECO held nets: $held_nets with $held_boxes shapes, [llength $blockages] rule blockages"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc $::env(REPORTS)/route_drc.rpt \
               -droute_end_iter 64 -verbose 1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

proc changed_violations {report changed} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
        incr count
        break
      }
    }
  }
  close $file
  return $count
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# The router's closing count also holds each held shape that lies within a
# rule blockage, the trunk's own shapes included. Both sides of such a pair
# are fixed, so only the violations that name a changed net count, and the
# rule check runs again once the blockages are gone.
set route_violations [changed_violations $::env(REPORTS)/route_drc.rpt $changed]
puts "ECO route violations on changed nets: $route_violations"

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
drt::check_drc -output_file $::env(REPORTS)/drc.rpt
set check_violations [violation_count $::env(REPORTS)/drc.rpt]
puts "ECO rule check violations: $check_violations"

write_def $::env(ROUTED_DEF)

check_antennas -report_file $::env(REPORTS)/antenna.rpt
set antenna_violations [ant::antenna_violation_count]
if {![string is integer -strict $antenna_violations]} {
  utl::error ECO 53 "the antenna check gave no violation count"
}
puts "ECO antenna violations: $antenna_violations"

set unrouted 0
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO unrouted: $name"
    incr unrouted
  }
}
puts "ECO unrouted changed nets: $unrouted"

if {$route_violations + $check_violations + $antenna_violations + $unrouted > 0} {
  utl::error ECO 54 "held route not clean, see $::env(REPORTS)"
}
