# ==========================================================================
# port_places.tcl : each port's buffer next to its pin
# ==========================================================================

# Global placement pulls a port's buffer towards the logic that it serves,
# so in the base layout the port nets ran up to 1.26 mm from pin to
# buffer: the port itself then drives or is loaded by a long wire, which
# the port hold of port_buffers.tcl keeps from repair. On the first route
# of the 150 MHz grade that broke the antenna rule on scan_in[7] (ratio
# 746 on Metal5) and the capacitance limit of the buffer of
# refill_rsp_data[16] (305 fF of 300), and in the base of release 1.5 a
# port buffer drove refill_rsp_data[29] at 1.82 ns, which the held port
# net kept from repair. On every level each buffer that is the one
# cell on a port net goes to its pin, just inside the core; detailed
# placement then makes it legal. The clock ports keep their tree.
# Timing-driven placement repairs the long port wires of the 1.25 ns
# transition limit with inverter pairs, so the one cell on a port net
# may be an inverter, which goes to the pin in the same way.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set moved  0
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || $name in {core_clk ring_clk} || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  set cells {}
  foreach iterm $iterms {
    lappend cells [[$iterm getInst] getName]:[[[$iterm getInst] getMaster] getName]
  }
  if {[llength $iterms] != 1} {
    lappend skipped "$name ([join $cells { }])"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
    lappend skipped "$name ([join $cells { }])"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 9410 "$moved port buffers moved to their pins"
if {[llength $skipped] > 0} {
  utl::error FLW 9411 "ports without a single buffer on their net: [join $skipped {, }]"
}
