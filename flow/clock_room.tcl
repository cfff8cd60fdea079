# ==========================================================================
# clock_room.tcl : clock leaves split for flops to come
# ==========================================================================

# The tree fills leaves to eight sinks. A leaf that clocks a cell of
# CLOCK_ROOM_CELLS and holds more than CLOCK_ROOM_SINKS registers is split
# in two along its wider side, the second half on a copy of the leaf
# buffer that hangs on the same net, so that an ECO flop can still join it.
set ::room_patterns $::env(CLOCK_ROOM_CELLS)
set room_sinks    [expr {int($::env(CLOCK_ROOM_SINKS))}]
set block         [ord::get_db_block]

proc room_plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc room_wanted {name} {
  foreach pattern $::room_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers and their register sinks
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output NULL
  set input  NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} continue
    if {[$iterm isOutputSignal]} { set output $iterm } else { set input $iterm }
  }
  if {$output eq "NULL" || $input eq "NULL"} continue
  set sinks {}
  set wanted 0
  foreach load [[$output getNet] getITerms] {
    if {$load eq $output} continue
    set master [[[$load getInst] getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master] || [[$load getMTerm] getName] ne "CLK"} continue
    lappend sinks $load
    if {[room_wanted [room_plain [$load getInst]]]} { set wanted 1 }
  }
  if {$wanted && [llength $sinks] > $room_sinks} {
    lappend leaves [list $inst $input $output $sinks]
  }
}

# Split each one
set split_count 0
foreach leaf $leaves {
  lassign $leaf inst input output sinks
  set places {}
  foreach load $sinks {
    lassign [[$load getInst] getLocation] x y
    lappend places [list $load $x $y]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set places [lsort -integer -index $axis $places]
  set moved [lrange $places [expr {[llength $places] / 2}] end]

  set name    [$inst getName]
  set copy    [odb::dbInst_create $block [$inst getMaster] ${name}_room]
  set net     [odb::dbNet_create $block [[$output getNet] getName]_room]
  $net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  set sum_x 0
  set sum_y 0
  foreach place $moved {
    lassign $place load x y
    $load disconnect
    $load connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  incr split_count
  utl::info FLW 9520 "clock leaf $name split, [llength $moved] of [llength $sinks] sinks to ${name}_room"
}
utl::info FLW 9521 "$split_count clock leaves split to keep room for ECO flops"
