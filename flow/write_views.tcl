# ==========================================================================
# write_views.tcl : DEF and netlists of a saved stage
# ==========================================================================

read_db $::env(ODB)
write_def $::env(DEF)

if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}

# The equivalence check compares the functional ports only, so a copy of
# the netlist leaves out the scan outputs.
if {[info exists ::env(NETLIST_NOSCAN)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog $::env(NETLIST_NOSCAN)
}
