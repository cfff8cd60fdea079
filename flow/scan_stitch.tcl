# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)

set ::scan_buffer [$db findMaster sg13g2_buf_2]
set ::scan_latch  [$db findMaster sg13g2_dllrq_1]
set ::scan_tie    [$db findMaster sg13g2_tiehi]
set ::scan_gate   [$db findMaster sg13g2_and2_1]

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Follows a clock net back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root unknown
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [plain_name [lindex $bterms 0]]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# The cell that really drives a net, past buffers.
proc source_inst {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc place_between {inst xa ya xb yb} {
  $inst setLocation [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]
  $inst setPlacementStatus PLACED
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Scan flops and their clocks
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain($inst) eq "unknown"} {
      utl::error FLW 9301 "no clock port found for [plain_name $inst]"
    }
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 9302 "only [llength $flops] scan flops for $chain_count chains"
}

# Placement may already have buffered the enable.
proc buffered_from {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set shift_and [sta::sta_to_db_inst [get_cells u_scan_ctrl.u_shift_and]]
set ::shift_net [[$shift_and findITerm X] getNet]
set shift_net $::shift_net
foreach inst $flops {
  set root [buffered_from [[$inst findITerm SCE] getNet]]
  if {$root ne $shift_net} {
    set driver [driver_of $root]
    set source [expr {$driver eq "NULL" ? "nothing" : "[plain_name [$driver getInst]] ([[[$driver getInst] getMaster] getName])"}]
    utl::error FLW 9303 "[plain_name $inst] has its scan enable on [plain_name $root], driven by $source, not on [plain_name $shift_net]"
  }
}

# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------

# A first stage reads a tie cell or a flop of the other clock and feeds
# only the D pin of the second stage, so the pair stays together in one
# chain, and no chain ends on a first stage.
set follower [dict create]
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  set d_net [[$inst findITerm D] getNet]
  if {$q_net eq "NULL" || $d_net eq "NULL"} {
    continue
  }
  set loads [loads_of $q_net]
  if {[llength $loads] != 1 || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {![info exists domain($next)] || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  if {$domain($next) ne $domain($inst)} {
    continue
  }
  set source [source_inst $d_net]
  if {$source eq "NULL"} {
    continue
  }
  set source_master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $source_master] ||
      ([info exists domain($source)] && $domain($source) ne $domain($inst))} {
    dict set follower $inst $next
  }
}
set second_stages [dict values $follower]

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

proc hilbert_index {size x y} {
  set index 0
  for {set s [expr {$size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set grid 1024
set step_x [expr {double([$die dx]) / $grid}]
set step_y [expr {double([$die dy]) / $grid}]

# A unit is one flop, or a synchronizer's two stages in order.
set units_by_domain [dict create]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  lassign [center_of $inst] x y
  set key [hilbert_index $grid [expr {min($grid - 1, int($x / $step_x))}] \
                               [expr {min($grid - 1, int($y / $step_y))}]]
  dict lappend units_by_domain $domain($inst) [list $key $unit]
}

# The largest clock domain fills the chains, and the others sit in the
# middle of the last chain, so that every scan port meets a flop of the
# main clock and each change of clock gets one lockup latch.
set sizes {}
dict for {name entries} $units_by_domain {
  lappend sizes [list $name [llength $entries]]
}
set domains {}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  lappend domains [lindex $entry 0]
}

proc ordered_units {entries} {
  set units {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend units [lindex $entry 1]
  }
  return $units
}

set main_units [ordered_units [dict get $units_by_domain [lindex $domains 0]]]
set other_units {}
set other_flops 0
foreach name [lrange $domains 1 end] {
  foreach unit [ordered_units [dict get $units_by_domain $name]] {
    lappend other_units $unit
    incr other_flops [llength $unit]
  }
}

set total [llength $flops]
set last_size [expr {$total / $chain_count}]
set insert_at [expr {$total - $last_size + max(0, ($last_size - $other_flops) / 2)}]
set units {}
set count 0
set inserted 0
foreach unit $main_units {
  if {!$inserted && $count >= $insert_at} {
    lappend units {*}$other_units
    set inserted 1
  }
  lappend units $unit
  incr count [llength $unit]
}
if {!$inserted} {
  lappend units {*}$other_units
}

# --------------------------------------------------------------------------
# Cut into balanced chains
# --------------------------------------------------------------------------

set chains {}
set chain {}
set done 0
foreach unit $units {
  set target [expr {($total * ([llength $chains] + 1)) / $chain_count}]
  if {[llength $chains] < $chain_count - 1 && $done >= $target} {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$unit
  incr done [llength $unit]
}
lappend chains $chain

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 9304 "cannot create net $name"
  }
  return $net
}

# scan_in: a buffer at the port feeds the first SCD pin
proc input_net {port index near} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 9305 "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port]
    $bterm connect $net
  }
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm X] getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 9306 "$port already drives logic"
  }
  set buffer [odb::dbInst_create $block $::scan_buffer "scan_in_buffer_$index"]
  set buffered [new_net "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  lassign $near x y
  place_between $buffer [$box xMin] [$box yMin] $x $y
  return $buffered
}

# scan_out: the tie cell that held the port low makes way for a buffer
proc drive_output {port index net near} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 9307 "no port $port"
  }
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  set buffer NULL
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set buffer $inst
      set old_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      if {$old_net ne "NULL" && [llength [loads_of $old_net]] == 0} {
        set tie [driver_of $old_net]
        if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $old_net
      }
    } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 9308 "$port is driven by [plain_name $inst], not by a tie cell"
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign $near x y
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $::scan_buffer "scan_out_buffer_$index"]
    [$buffer findITerm X] connect $port_net
    place_between $buffer [$box xMin] [$box yMin] $x $y
  }

  # A chain may end on a key, K1 or keystream flop, so the port shows its
  # end only while the shift enable is up, after the secret clear.
  set gate [odb::dbInst_create $block $::scan_gate "scan_out_gate_$index"]
  set gated [new_net "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::shift_net
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  place_between $gate $x $y $x $y
}

set lockups 0
set report {}
set index 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  [$first findITerm SCD] connect [input_net "scan_in\[$index\]" $index [center_of $first]]

  set changes {}
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set from [lindex $chain [expr {$position - 1}]]
    set to [lindex $chain $position]
    set q_net [[$from findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [new_net "[plain_name $from]_scan"]
      [$from findITerm Q] connect $q_net
    }
    if {$domain($from) eq $domain($to)} {
      [$to findITerm SCD] connect $q_net
      continue
    }

    # Lockup latch on the launching clock: transparent while it is low,
    # so the next domain gets half a cycle of hold.
    set latch [odb::dbInst_create $block $::scan_latch "scan_lockup_$lockups"]
    set tie [odb::dbInst_create $block $::scan_tie "scan_lockup_tie_$lockups"]
    set tie_net [new_net "scan_lockup_high_$lockups"]
    set latch_net [new_net "scan_lockup_q_$lockups"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $q_net
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    [$to findITerm SCD] connect $latch_net
    lassign [center_of $from] xa ya
    lassign [center_of $to] xb yb
    place_between $latch $xa $ya $xb $yb
    place_between $tie $xa $ya $xb $yb
    lappend changes "scan_lockup_$lockups $domain($from)>$domain($to)"
    incr lockups
  }

  set q_net [[$last findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [new_net "[plain_name $last]_scan"]
    [$last findITerm Q] connect $q_net
  }
  drive_output "scan_out\[$index\]" $index $q_net [center_of $last]
  lappend report [list $index $chain $changes]
  incr index
}

global_connect

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set file [open $::env(SCAN_CHAIN_REPORT) w]
puts $file "# Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $file [format "%-6s %-7s %-12s %-13s %-24s %s" chain length scan_in scan_out clocks lockups]
foreach entry $report {
  lassign $entry number chain changes
  set clocks {}
  foreach inst $chain {
    if {$domain($inst) ni $clocks} {
      lappend clocks $domain($inst)
    }
  }
  puts $file [format "%-6d %-7d %-12s %-13s %-24s %d" $number [llength $chain] \
    "scan_in\[$number\]" "scan_out\[$number\]" [join $clocks ,] [llength $changes]]
}
puts $file ""
puts $file "scan_flops             $total"
puts $file "synchronizer_pairs     [dict size $follower]"
puts $file "lockup_latches         $lockups"
puts $file "scan_enable            [plain_name $shift_net] ([llength $flops] scan flops)"
puts $file ""
dict for {first second} $follower {
  puts $file "synchronizer  [plain_name $first] > [plain_name $second]  $domain($first)"
}
foreach entry $report {
  lassign $entry number chain changes
  puts $file ""
  puts $file "chain $number"
  foreach change $changes {
    puts $file "  lockup  $change"
  }
  set position 0
  foreach inst $chain {
    puts $file [format "  %4d  %-10s %s" $position $domain($inst) [plain_name $inst]]
    incr position
  }
}
close $file

utl::info FLW 9309 "scan: [llength $chains] chains over $total flops, $lockups lockup latches, [dict size $follower] synchronizers"
