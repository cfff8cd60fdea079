# ==========================================================================
# spare_cells.tcl : spare cell groups for metal-only changes
# ==========================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set mix      $::env(SPARE_MIX)
set pitch    [expr {int($::env(SPARE_PITCH) * $micron)}]
set reach    [expr {$::env(SPARE_REACH) * $micron}]
set ::tie_load 8

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc spare_plain {name} {
  return [string map {\\ ""} $name]
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regsub {\$.*$} [spare_plain [$inst getName]] ""] eq $name && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 9401 "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc spare_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 9402 "no net $name"
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters repeat a tree. Each member net carries its parity,
# so that a load only joins nets of the root's polarity.
proc spare_tree {root} {
  set members [list [list $root 0]]
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
      set flip [string match sg13g2_inv_* $master]
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend members [list [$other getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $members
}

proc spare_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The net of a tree nearest to a place that still has a load free under
# the fanout limit
proc spare_tree_net {root x y} {
  set best ""
  set best_distance 0
  foreach member [spare_tree $root] {
    lassign $member net parity
    if {$parity} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $::tie_load} continue
    set driver [spare_driver $net]
    if {$driver eq "NULL"} continue
    lassign [spare_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9403 "no net of the tree of [$root getName] has a free load"
  }
  return $best
}

# --------------------------------------------------------------------------
# Standard-cell area
# --------------------------------------------------------------------------

# Sample points every 10 um along every fourth row, outside the macros
# and their halo and outside hard blockages.
set ::keepouts {}
set halo [expr {5 * $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_open {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set ::samples {}
set step [expr {10 * $micron}]
foreach row [$block getRows] {
  set height [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
  if {(([[$row getBBox] yMin] - [[$block getCoreArea] yMin]) / $height) % 4 != 0} continue
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {[spare_open $x $y]} {
      lappend ::samples [list $x $y]
    }
  }
}
if {[llength $::samples] == 0} {
  utl::error FLW 9404 "no open standard-cell area found"
}

# --------------------------------------------------------------------------
# Group sites
# --------------------------------------------------------------------------

set ::sites {}

proc spare_add_site {label x y} {
  lappend ::sites [list $label $x $y]
}

proc spare_nearest_sample {x y limit} {
  set best ""
  set best_distance $limit
  foreach sample $::samples {
    lassign $sample sx sy
    set distance [expr {max(abs($sx - $x), abs($sy - $y))}]
    if {$distance <= $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

# Groups beside the cones of the alarm change. Each site takes the count
# of groups that SPARE_CONES gives it, found by query of the netlist.
proc spare_centroid {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [spare_centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Whether a gate's fan-out reaches a register of the pattern within a few
# levels of logic. Flat netlists keep module names on registers only.
proc spare_reaches {inst pattern depth} {
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach gate $front {
      foreach out [$gate getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set reader [$load getInst]
          if {[[$reader getMaster] isSequential]} {
            if {[string match $pattern [spare_plain [$reader getName]]]} {
              return 1
            }
          } else {
            lappend next $reader
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return 0
}

proc spare_drivers {names} {
  set insts {}
  foreach name $names {
    set driver [spare_driver [spare_net $name]]
    if {$driver eq "NULL"} {
      utl::error FLW 9405 "net $name has no driver"
    }
    lappend insts [$driver getInst]
  }
  return $insts
}

proc spare_cone {label} {
  switch $label {
    fetch {
      set insts [spare_drivers {abort_event discard_event u_fetch.kill u_fetch.abandon u_fetch.tag_word}]
      foreach name {u_fetch.alarm_q u_fetch.cmd_discard_q u_fetch.job_abandon_q u_fetch.pf_want_q} {
        lappend insts [spare_register $name]
      }
    }
    mac {
      set insts {}
      foreach member [spare_tree [spare_net abort_event]] {
        foreach iterm [[lindex $member 0] getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
              && [spare_reaches $inst u_mac.* 4]} {
            lappend insts $inst
          }
        }
      }
    }
    status {
      set insts [list [spare_register {u_regs.ack_rdata_q[8]}] [spare_register u_regs.commit_q] \
                      [spare_register u_regs.req_seen_q] [spare_register u_ring_node.req_write_q]]
      foreach bit {0 1 2 3 4 5 6 7} {
        lappend insts [spare_register "u_ring_node.req_index_q\[$bit\]"]
      }
    }
    default {
      utl::error FLW 9406 "unknown cone $label"
    }
  }
  if {[llength $insts] == 0} {
    utl::error FLW 9407 "cone $label has no cells"
  }
  return [spare_centroid $insts]
}

foreach {label count} $::env(SPARE_CONES) {
  lassign [spare_cone $label] x y
  for {set index 0} {$index < $count} {incr index} {
    lassign [spare_nearest_sample $x $y 1e12] sx sy
    spare_add_site $label $sx [expr {$sy + $index * 8 * $micron}]
  }
}

# Triangular lattice of the pitch, each point moved onto the nearest open
# sample. It reaches a radius of pitch/sqrt(3) with about a quarter fewer
# groups than a square one.
set die [$block getCoreArea]
set lattice_row 0
set row_pitch [expr {int($pitch * sqrt(3) / 2)}]
for {set y [expr {[$die yMin] + $row_pitch / 2}]} {$y < [$die yMax]} {incr y $row_pitch} {
  set shift [expr {($lattice_row % 2) * $pitch / 2}]
  incr lattice_row
  for {set x [expr {[$die xMin] + $pitch / 4 + $shift}]} {$x < [$die xMax]} {incr x $pitch} {
    set sample [spare_nearest_sample $x $y [expr {$row_pitch / 2}]]
    if {$sample ne ""} {
      spare_add_site grid {*}$sample
    }
  }
}

# Extra groups at the open points farthest from any group, until every
# sample is within reach
set ::distances {}
foreach sample $::samples {
  lappend ::distances 1e18
}

proc spare_update {x y} {
  set updated {}
  foreach sample $::samples distance $::distances {
    lassign $sample sx sy
    set here [expr {hypot($sx - $x, $sy - $y)}]
    lappend updated [expr {min($distance, $here)}]
  }
  set ::distances $updated
}

foreach site $::sites {
  spare_update [lindex $site 1] [lindex $site 2]
}
while 1 {
  set worst [tcl::mathfunc::max {*}$::distances]
  if {$worst <= $reach} break
  set index [lsearch -exact $::distances $worst]
  lassign [lindex $::samples $index] x y
  spare_add_site fill $x $y
  spare_update $x $y
}
set worst_um [expr {[tcl::mathfunc::max {*}$::distances] / $micron}]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Gates and ties are held against repair. Flops are not, because a
# dont_touch flop stops the tree builder. Every flop input but the scan
# path is tied or joined to the core trees in the base, so that a change
# rewires only its data and output.
set tie_master [$db findMaster sg13g2_tielo]
set clock_net  [[$block findBTerm core_clk] getNet]
set reset_root [spare_tree_root [[[spare_register u_regs.commit_q] findITerm RESET_B] getNet]]
set shift_and  [sta::sta_to_db_inst [get_cells u_scan_ctrl.u_shift_and]]
set shift_root [[$shift_and findITerm X] getNet]

set tie_nets {}
set group_index 0
set spare_count 0
set spare_area  0
set tie_count   0
file mkdir [file dirname $::env(SPARE_REPORT)]
set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-6s %-8s %10s %10s" group site x_um y_um]

foreach site $::sites {
  lassign $site label x y
  set group [format "spare_%03d" $group_index]
  incr group_index
  puts $report [format "%-6s %-8s %10.1f %10.1f" $group_index $label [expr {$x / $micron}] [expr {$y / $micron}]]

  set tie_net  ""
  set tie_free 0
  set ties     0
  set offset   0
  set cell_index 0
  foreach master_name $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 9408 "no master $master_name"
    }
    set kind [regsub {^sg13g2_} $master_name ""]
    set inst [odb::dbInst_create $block $master "${group}_${cell_index}_$kind"]
    incr cell_index
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]

    # A small block of cells two rows high around the site
    set column [expr {$offset % (40 * $micron)}]
    set lane   [expr {($offset / (40 * $micron)) % 2}]
    $inst setLocation [expr {$x - 20 * $micron + $column}] [expr {$y + $lane * 4 * $micron}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]

    set sequential [$master isSequential]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      if {$sequential} {
        switch $pin {
          CLK     { [$inst findITerm CLK] connect $clock_net ; continue }
          RESET_B { [$inst findITerm RESET_B] connect [spare_tree_net $reset_root $x $y] ; continue }
          SCE     { [$inst findITerm SCE] connect [spare_tree_net $shift_root $x $y] ; continue }
          SCD     { continue }
        }
      }
      if {[$master getType] ne "CORE" || [string match sg13g2_antenna* $master_name]} continue
      if {$tie_free == 0} {
        set tie [odb::dbInst_create $block $tie_master "${group}_tie$ties"]
        set tie_net [odb::dbNet_create $block "${group}_tie${ties}_lo"]
        $tie_net setSigType SIGNAL
        [$tie findITerm L_LO] connect $tie_net
        $tie setLocation [expr {$x - 22 * $micron - $ties * 2 * $micron}] $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        lappend tie_nets $tie_net
        incr ties
        incr tie_count
        set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $micron / $micron}]
        set tie_free $::tie_load
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_free -1
    }
    if {!$sequential} {
      $inst setDoNotTouch 1
    }
  }
}
close $report
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts "spare cells: $group_index groups, $spare_count cells and $tie_count tie cells,\
      [format %.0f $spare_area] um2, every sampled place within [format %.1f $worst_um] um of a group"

# --------------------------------------------------------------------------
# Base drivers that the alarm change loads
# --------------------------------------------------------------------------

# The metal-only change adds loads to these nets and can't resize their
# drivers, so each driver is at least of drive SPARE_LOADED_DRIVE in the
# base and held there. In release 1.6 the first trial left u_fetch.kill
# on an or2_1 at 119 fF and 0.75 ns, on a path that missed by 0.5 ns.
set tech_db [ord::get_db]
foreach name $::env(SPARE_LOADED_NETS) {
  set driver [spare_driver [spare_net $name]]
  if {$driver eq "NULL"} {
    utl::error FLW 9413 "net $name has no driver"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    utl::error FLW 9414 "driver [$inst getName] of $name has no drive in $master_name"
  }
  if {$drive < $::env(SPARE_LOADED_DRIVE)} {
    set stronger [$tech_db findMaster "${family}_$::env(SPARE_LOADED_DRIVE)"]
    if {$stronger eq "NULL"} {
      utl::error FLW 9415 "no ${family}_$::env(SPARE_LOADED_DRIVE) for the driver of $name"
    }
    # The event nets' drivers are held from the floorplan on
    $inst setDoNotTouch 0
    $inst swapMaster $stronger
  }
  $inst setDoNotTouch 1
  puts "spare cells: $name driven by [$inst getName] ([[$inst getMaster] getName]), held"
}
