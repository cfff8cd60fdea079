# ==========================================================================
# write_views.tcl : DEF and netlists of a saved stage
# ==========================================================================

read_db $::env(ODB)

if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}

# Fill, decap and antenna cells carry no logic, so the netlists leave
# them out, as the integrator's netlist and the checks expect.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
puts "write_views: [llength $physical_only] physical-only masters left out"

if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells $physical_only $::env(NETLIST)
}

# The equivalence check compares the functional ports only, so a copy of
# the netlist leaves out the scan outputs.
if {[info exists ::env(NETLIST_NOSCAN)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 0
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical_only $::env(NETLIST_NOSCAN)
}
