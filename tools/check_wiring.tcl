# ==========================================================================
# check_wiring.tcl : routed connectivity by the router's own check
# ==========================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The failure case takes the wire of one net away first
if {[info exists ::env(CUT_NET)] && $::env(CUT_NET) ne ""} {
  set net [[ord::get_db_block] findNet $::env(CUT_NET)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "check_wiring: no routed net $::env(CUT_NET)"
  }
  odb::dbWire_destroy [$net getWire]
}

check_wiring
