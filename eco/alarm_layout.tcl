# ==========================================================================
# alarm_layout.tcl : alarm ECO on the routed base database
# ==========================================================================

read_db $::env(BASE_ODB)
source $::env(EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]

# Bus bits are stored with escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 1 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched [$net getName]
}

proc new_cell {name master} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error ECO 2 "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  lappend ::eco_new $inst
  return $inst
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error ECO 3 "no instance $name"
  }
  return $inst
}

set eco_new     {}
set eco_touched {}

# --------------------------------------------------------------------------
# Base cells stay where they are
# --------------------------------------------------------------------------

remove_fillers
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set base_count [llength [$block getInsts]]

global_route -start_incremental

# --------------------------------------------------------------------------
# Abort net
# --------------------------------------------------------------------------

# The abort is split off the discard net by small OR and NOR gates, each
# driving six loads at most so that no repair is needed on the routed block.
set discard_net [net_named [lindex $eco_discard_nets 0]]
set alarm_net   [net_named $eco_alarm_register]
set group_size  6
foreach parity {0 1} master {sg13g2_or2_1 sg13g2_nor2_1} {
  set loads {}
  foreach load $eco_abort_loads {
    if {[lindex $load 2] == $parity} {
      lappend loads $load
    }
  }
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set index [expr {$first / $group_size}]
    set gate [new_cell eco_abort_${parity}_$index $master]
    set out  [net_named eco_abort_${parity}_$index]
    attach $gate A $discard_net
    attach $gate B $alarm_net
    attach $gate [expr {$parity ? "Y" : "X"}] $out
    foreach load [lrange $loads $first [expr {$first + $group_size - 1}]] {
      attach [find_inst [lindex $load 0]] [lindex $load 1] $out
    }
  }
}

# --------------------------------------------------------------------------
# Shared gates cloned onto the abort
# --------------------------------------------------------------------------

set clone_index 0
foreach clone $eco_clones {
  lassign $clone name pin parity loads
  set original [find_inst $name]
  set master   [[$original getMaster] getName]
  set abort    [new_cell eco_clone_abort_$clone_index [expr {$parity ? "sg13g2_nor2_1" : "sg13g2_or2_1"}]]
  set abort_net [net_named eco_clone_abort_$clone_index]
  attach $abort A $discard_net
  attach $abort B $alarm_net
  attach $abort [expr {$parity ? "Y" : "X"}] $abort_net
  set copy [new_cell eco_clone_$clone_index $master]
  set copy_net [net_named eco_clone_$clone_index]
  foreach iterm [$original getITerms] {
    set term [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      attach $copy [$term getName] [expr {[$term getName] eq $pin ? $abort_net : [$iterm getNet]}]
    } elseif {[$iterm isOutputSignal]} {
      attach $copy [$term getName] $copy_net
    }
  }
  foreach load $loads {
    attach [find_inst [lindex $load 0]] [lindex $load 1] $copy_net
  }
  incr clone_index
}

# --------------------------------------------------------------------------
# Sticky alarm flop
# --------------------------------------------------------------------------

array set register_inst {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "*\$_DFF*" $name]} {
    set register_inst([string map {\\ ""} [regsub {\$.*} $name ""]]) $inst
  }
}

# The new flop takes its reset from a register that shares it in the ECO
# netlist, because the register block holds flops of two reset domains. It
# borrows scan enable and chain position from the nearest flop of the
# block, and joins the nearest ungated core clock leaf that has room.
set anchor $register_inst([lindex [lsearch -inline -index 0 $eco_registers u_regs.ack_rdata_q*] 0])
lassign [$anchor getLocation] anchor_x anchor_y
set neighbour ""
set best 1e12
foreach {name inst} [array get register_inst] {
  if {![string match "u_regs.*" $name] || $inst eq $anchor} continue
  if {![string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![string match "clknet_leaf_*_core_clk" $clock]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$distance < $best} {
    set best $distance
    set neighbour $inst
  }
}

set leaf ""
set best 1e12
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_core_clk" [$net getName]]} continue
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks >= 7} continue
  set driver [[[$net getFirstOutput] getInst] getLocation]
  set distance [expr {abs([lindex $driver 0] - $anchor_x) + abs([lindex $driver 1] - $anchor_y)}]
  if {$distance < $best} {
    set best $distance
    set leaf $net
  }
}
if {$neighbour eq "" || $leaf eq ""} {
  utl::error ECO 4 "no neighbour flop or clock leaf for the sticky flop"
}

foreach name $eco_added_registers {
  set flop [new_cell "${name}\$_DFFE_PN0P_" sg13g2_sdfrbpq_1]
  set q_net [net_named $name]
  attach $flop Q       $q_net
  attach $flop CLK     $leaf
  set reset_like [lindex [lsearch -inline -index 0 $eco_reset_like $name] 1]
  attach $flop RESET_B [[$register_inst($reset_like) findITerm RESET_B] getNet]
  attach $flop SCE     [[$neighbour findITerm SCE] getNet]
  attach $flop SCD     [[$neighbour findITerm SCD] getNet]
  attach $neighbour SCD $q_net
  set register_inst($name) $flop
  puts "ECO scan: $name before [$neighbour getName], clock [$leaf getName]"
}

# --------------------------------------------------------------------------
# Rebuilt next-state cones
# --------------------------------------------------------------------------

foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [new_cell $name $master]
  foreach {pin net} $pins {
    attach $inst $pin [net_named $net]
  }
}
foreach entry $eco_registers {
  lassign $entry name net
  attach $register_inst($name) D [net_named $net]
}
foreach entry $eco_macro_pins {
  lassign $entry name pin net
  attach [find_inst $name] $pin [net_named $net]
}

# --------------------------------------------------------------------------
# Dead gates of the replaced cones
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

detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells: [llength $eco_new] added to $base_count"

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

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -output_drc $::env(ECO_REPORTS)/drc.rpt \
               -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt

# --------------------------------------------------------------------------
# Fill, supplies and outputs
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db      $::env(ECO_ODB)
write_def     $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)

# The equivalence check compares the functional ports only, so a copy of
# the netlist leaves out the scan outputs.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(ECO_NETLIST_NOSCAN)
