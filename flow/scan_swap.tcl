# ==========================================================================
# scan_swap.tcl : flip-flops to scan flip-flops
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Scan control
# --------------------------------------------------------------------------

set shift_and [sta::sta_to_db_inst [get_cells u_scan_ctrl.u_shift_and]]
set mode_seen    [sta::sta_to_db_inst [get_cells u_scan_ctrl.u_mode_seen]]
set mode_settled [sta::sta_to_db_inst [get_cells u_scan_ctrl.u_mode_settled]]
set shift_net [[$shift_and findITerm X] getNet]
if {$shift_net eq "NULL"} {
  utl::error FLW 9201 "u_scan_ctrl.u_shift_and drives no net"
}

# Synthesis may leave the enable without a name of its own, since nothing
# reads it before the swap.
set shift_name [string map {\\ {}} [$shift_net getName]]
if {![string match *scan_shift_en $shift_name]} {
  if {[$block findNet scan_shift_en] ne "NULL"} {
    utl::error FLW 9202 "a net scan_shift_en exists that u_shift_and does not drive"
  }
  $shift_net rename scan_shift_en
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set scan_masters [dict create \
  sg13g2_dfrbpq_1 [$db findMaster sg13g2_sdfrbpq_1] \
  sg13g2_dfrbpq_2 [$db findMaster sg13g2_sdfrbpq_2]]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$inst eq $mode_seen || $inst eq $mode_settled} {
    continue
  }
  if {[dict exists $scan_masters $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(dfrbp|sdf|dlh|dll)} $master]} {
    utl::error FLW 9203 "[$inst getName] is a $master, which has no scan twin here"
  }
}

# A cell cannot take a master with other pins, so each flop is made anew
# under its own name and wired as before.
foreach inst $flops {
  set name    [$inst getName]
  set scan    [dict get $scan_masters [[$inst getMaster] getName]]
  set status  [$inst getPlacementStatus]
  set origin  [$inst getOrigin]
  set orient  [$inst getOrient]
  set wiring  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach {pin net} $wiring {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $shift_net
  $flop setOrient $orient
  $flop setOrigin {*}$origin
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
}

# Repair may size and buffer around both cells from here on.
$shift_and setDoNotTouch 0
$mode_seen setDoNotTouch 0
$mode_settled setDoNotTouch 0

# Exceptions that named the old flops went with them, so the constraints
# are read again onto the new cells.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 9204 "scan swap: [llength $flops] flops, u_mode_seen and u_mode_settled kept"
