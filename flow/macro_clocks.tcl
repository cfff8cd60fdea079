# ==========================================================================
# macro_clocks.tcl : each SRAM clocked no later than its capture flops
# ==========================================================================

# Sourced on the built tree with the constraints read and the clocks
# propagated. An SRAM's read data leaves 0.66 ns for wire and skew at
# 6.667 ns, so a macro clocked after its capture flops (cap_q of its
# wrapper) loses that difference. The tree builder balances the macros
# with the registers, and on the layout with the capture bands three tag
# macros were clocked up to 36 ps after the earliest of their flops. Such
# a macro's clock pin moves from its leaf to the net that drives the
# leaf's buffer, one buffer earlier, where that net has a free load under
# the fanout limit of 8 and the macro does not become earlier than every
# register, which would widen the skew. A leaf buffer that served only the
# macro is removed with its net (the first trial left one driving nothing,
# which the clock-tree check found without parasitics).
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
set lead  $::env(SRAM_CLOCK_LEAD)

set register_floor ""
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set at [pin_arrival $pin]
  if {$register_floor eq "" || $at < $register_floor} {
    set register_floor $at
  }
}

set moved 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set wrapper [regsub {\.u_sram\.u_macro$|\.u_macro$} $name ""]
  set flops [get_cells -quiet "$wrapper.cap_q*"]
  if {[llength $flops] == 0} {
    continue
  }
  set clock_pin [get_pins $name/A_CLK]
  set at [pin_arrival $clock_pin]
  set first [tcl::mathfunc::min {*}[lmap flop $flops {pin_arrival [get_pins [get_full_name $flop]/CLK]}]]
  if {$at <= $first - $lead} {
    continue
  }
  set inst  [$block findInst [get_full_name $macro]]
  set iterm [$inst findITerm A_CLK]
  set leaf  [$iterm getNet]
  set driver ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    utl::warn FLW 9430 "$name: A_CLK is not driven by a clock buffer, left on its leaf"
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set loads [expr {[llength [$parent getITerms]] - 1}]
  if {$loads >= 8} {
    utl::warn FLW 9431 "$name: the net above its leaf has $loads loads, left on its leaf"
    continue
  }
  $iterm disconnect
  $iterm connect $parent
  estimate_parasitics -placement
  set new_at [pin_arrival $clock_pin]
  if {$new_at < $register_floor} {
    $iterm disconnect
    $iterm connect $leaf
    estimate_parasitics -placement
    utl::warn FLW 9432 [format "%s: one buffer earlier it would be clocked at %.3f ns, before every register (%.3f ns), left on its leaf" $name $new_at $register_floor]
    continue
  }
  # A leaf that served the macro alone would be left driving nothing
  set removed ""
  if {[llength [$leaf getITerms]] == 1} {
    set removed " (its leaf buffer [$driver getName] removed)"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    estimate_parasitics -placement
    set new_at [pin_arrival $clock_pin]
  }
  utl::info FLW 9433 [format "%s: clock %.3f -> %.3f ns, capture flops from %.3f ns%s" $name $at $new_at $first \
    $removed]
  incr moved
}
utl::info FLW 9434 "$moved SRAM clock pins moved one buffer up the tree"
