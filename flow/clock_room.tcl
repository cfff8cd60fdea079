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
set ::block       $block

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

# Split a driver: the half of its loads on the far side of the wider span
# moves to a copy of it on the same input net.
set ::copies 0
proc split_driver {inst input output loads} {
  set places {}
  foreach load $loads {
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

  incr ::copies
  set name [$inst getName]_room$::copies
  set copy [odb::dbInst_create $::block [$inst getMaster] $name]
  set net  [odb::dbNet_create $::block [[$output getNet] getName]_room$::copies]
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
  utl::info FLW 9520 "clock driver [$inst getName] split, [llength $moved] of [llength $loads] loads to $name"
}

# Split each leaf
foreach leaf $leaves {
  lassign $leaf inst input output sinks
  split_driver $inst $input $output $sinks
}
utl::info FLW 9521 "[llength $leaves] clock leaves split to keep room for ECO flops"

# Each copy is one more load on the net above, so a net of the tree that
# is now over the fanout limit of 8 is split in the same way, up the tree.
# Two leaves split under one driver put it at 10 loads on the derivative.
set fanout_limit 8
for {set pass 0} {$pass < 10} {incr pass} {
  set over {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output NULL
    set input  NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$output eq "NULL" || $input eq "NULL"} continue
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output && [$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] > $fanout_limit} {
      lappend over [list $inst $input $output $loads]
    }
  }
  if {[llength $over] == 0} break
  foreach driver $over {
    split_driver {*}$driver
  }
}
if {[llength $over] > 0} {
  utl::error FLW 9522 "[llength $over] clock nets still over $fanout_limit loads after splitting"
}
