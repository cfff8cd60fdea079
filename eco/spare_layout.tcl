# ==========================================================================
# spare_layout.tcl : metal-only alarm edits on the routed derivative
# ==========================================================================

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Base netlist and places
# --------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_record {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_record $inst]
}

# The open pins of each spare (a gate's output): the base's router was
# free to run other nets over them.
set open_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict lappend open_pins [$inst getName] [[$iterm getMTerm] getName]
    }
  }
}

# --------------------------------------------------------------------------
# Edits, rebuilt from spares
# --------------------------------------------------------------------------

set ::eco_spare_flops 1
source $::env(EDITS)

# The abort OR drives the kill term of the fetch sequencer, on the worst
# path and 20 um from the base's abort gate, and loads up to 530 um away.
# From one spare it drove 184 fF on that path (setup -0.104 ns in the first
# build with median aims), so a copy of it takes the loads farther than
# split_reach from the base's abort gate, which then drives both copies.
# The logic is that of the edits: both copies read the same two nets.
set split_reach [expr {100 * [$block getDbUnitsPerMicron]}]
set split_cells {eco_abort}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach name $split_cells {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    utl::error ECO 42 "the edits made no $name to split"
  }
  set output [$cell findITerm X]
  set net [$output getNet]
  set base_driver ""
  foreach iterm [[[$cell findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set base_driver [$iterm getInst]
    }
  }
  if {$base_driver eq "" || ![$base_driver isPlaced]} {
    utl::error ECO 43 "$name has no placed driver on its A input"
  }
  lassign [inst_centre $base_driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $cell} continue
    lassign [inst_centre [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $split_reach} {
      lappend far $iterm
    }
  }
  # On the base of release 1.7 every abort load lies within the reach
  if {[llength $far] == 0} {
    puts "ECO split: $name has no load over [expr {$split_reach / [$block getDbUnitsPerMicron]}] um from\
          [$base_driver getName], not split"
    continue
  }
  set far_net [new_net ${name}_far_net]
  set copy [new_cell ${name}_far [[$cell getMaster] getName] \
                [list A [[$cell findITerm A] getNet] B [[$cell findITerm B] getNet] X $far_net]]
  foreach iterm $far {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $far_net
  }
  puts "ECO split: ${name}_far takes [llength $far] of [expr {[llength $far] + [llength [$net getITerms]] - 1}] loads of $name,\
        those over [expr {$split_reach / [$block getDbUnitsPerMicron]}] um from [$base_driver getName]"
}

# The registered alarm comes from a size-1 base flop. With the two abort
# ORs and the sticky flop's next-state gate on its output it drove 168 fF
# at 1.06 ns, and the kill path reached a tag macro's enable at +0.091 ns
# in the first trial on the base of release 1.7, so a buffer takes the
# change's own loads and the flop keeps its base loads.
set alarm_flop [find_register u_fetch.alarm_q]
set alarm_net  [[$alarm_flop findITerm Q] getNet]
set alarm_loads {}
foreach iterm [$alarm_net getITerms] {
  if {[lsearch -exact $eco_new [$iterm getInst]] >= 0} {
    lappend alarm_loads $iterm
  }
}
if {[llength $alarm_loads] == 0} {
  utl::error ECO 45 "no new gate reads u_fetch.alarm_q"
}
set alarm_buffered [gate eco_alarm_buf sg13g2_buf_4 [list A $alarm_net] X]
foreach iterm $alarm_loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $alarm_buffered
}
puts "ECO buffer: eco_alarm_buf takes [llength $alarm_loads] new loads of u_fetch.alarm_q"

# The sticky flop is a size-1 spare flop, and its output read 1.10 ns over
# 644 um at the slow corner in release 1.6, so a spare buffer drives the
# change's gates that read it. The spare flop keeps its scan successor.
set sticky_net [find_net u_regs.alarm_sticky_q]
set sticky_loads {}
foreach iterm [$sticky_net getITerms] {
  if {[lsearch -exact $eco_new [$iterm getInst]] >= 0 && ![[[$iterm getInst] getMaster] isSequential]} {
    lappend sticky_loads $iterm
  }
}
if {[llength $sticky_loads] == 0} {
  utl::error ECO 46 "no new gate reads u_regs.alarm_sticky_q"
}
set sticky_buffered [gate eco_sticky_buf sg13g2_buf_4 [list A $sticky_net] X]
foreach iterm $sticky_loads {
  attach [$iterm getInst] [[$iterm getMTerm] getName] $sticky_buffered
}
puts "ECO buffer: eco_sticky_buf takes [llength $sticky_loads] new loads of u_regs.alarm_sticky_q"

source $::env(SPARE_MAP)

# --------------------------------------------------------------------------
# Base layers unchanged
# --------------------------------------------------------------------------

set cells_now [dict create]
foreach inst [$block getInsts] {
  dict set cells_now [$inst getName] [cell_record $inst]
}
set differences 0
dict for {name record} $base_cells {
  if {![dict exists $cells_now $name]} {
    puts "ECO base layers: $name removed"
    incr differences
  } elseif {[dict get $cells_now $name] ne $record} {
    puts "ECO base layers: $name changed from $record to [dict get $cells_now $name]"
    incr differences
  }
}
dict for {name record} $cells_now {
  if {![dict exists $base_cells $name]} {
    puts "ECO base layers: $name added"
    incr differences
  }
}
if {$differences > 0} {
  utl::error ECO 40 "$differences cells differ from the base"
}
puts "ECO base layers: [dict size $cells_now] cells, each master and place as in the base"

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# A net is changed when its pins differ from the base. Its wires go, and
# every other net keeps its own.
set changed {}
set empty {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {[llength $pins] == 0 && ![dict exists $base_pins $name]} {
    lappend empty $net
  } elseif {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
    lappend changed $name
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
foreach name [dict keys $base_pins] {
  if {[$block findNet $name] eq "NULL"} {
    puts "ECO nets: $name left without pins and removed"
  }
}

# --------------------------------------------------------------------------
# Base nets over the spares' open pins
# --------------------------------------------------------------------------

# A spare output pin on Metal1 is reached only from the Metal2 track right
# above it, and the base's router may have run a net along that track over
# the open pin (one net over each of five fetch-group OR2 outputs in the
# first build of release 1.6). Such a net is released: its wire goes, and
# it is routed again with the changed nets, with its pins as in the base.
# Clock nets, nets with a non-default rule and special nets are never
# released, and a spare that only such a net shuts in is still passed over
# by the held route. The window is the pin's box, widened along Metal2 by
# that layer's spacing and a via pad.
set micron [$block getDbUnitsPerMicron]
set window_margin [expr {round(0.4 * $micron)}]
set windows {}
foreach use $spare_uses {
  set name [lindex $use 2]
  if {![dict exists $open_pins $name]} continue
  set inst [$block findInst $name]
  foreach pin [dict get $open_pins $name] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend windows [list $name/$pin [$box xMin] [expr {[$box yMin] - $window_margin}] \
                                     [$box xMax] [expr {[$box yMax] + $window_margin}]]
  }
}
set blocking_layers {Metal1 Via1 Metal2}
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}
set released [dict create]
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {$name in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach box [shape_boxes $shape] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni $blocking_layers} continue
      foreach window $windows {
        lassign $window pin wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
          dict lappend released $name $pin
        }
      }
    }
  }
}
set handle [open $::env(RELEASED_NETS) w]
dict for {name pins} $released {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  lappend changed $name
  puts $handle "$name [lsort -unique $pins]"
  puts "ECO nets: $name released from over [join [lsort -unique $pins] {, }]"
}
close $handle
puts "ECO nets: [dict size $released] base nets released from over [llength $windows] open spare pins"

set handle [open $::env(CHANGED_NETS) w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {SIGNAL}} {
    utl::error ECO 41 "the edits changed $name, a [$net getSigType] net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
puts "ECO nets: [llength $changed] changed or released, to be routed again"

# --------------------------------------------------------------------------
# Spares taken
# --------------------------------------------------------------------------

# Each spare with the farthest pin of its nets (Manhattan, um)
set micron [$block getDbUnitsPerMicron]
set handle [open $::env(SPARE_USES) w]
puts $handle [format "%-44s %-6s %-28s %9s %9s %9s" edit_cell function spare x_um y_um reach_um]
foreach use $spare_uses {
  lassign $use edit kind name
  set spare [$block findInst $name]
  lassign [spare_centre $spare] x y
  set reach 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie* [$net getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} continue
      lassign [spare_centre [$other getInst]] ox oy
      set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  puts $handle [format "%-44s %-6s %-28s %9.1f %9.1f %9.1f" [plain $edit] $kind $name \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] [expr {$reach / double($micron)}]]
}
close $handle

write_db  $::env(ECO_EDIT_ODB)
write_def $::env(PATCHED_DEF)
