# ==========================================================================
# spare_final.tcl : final database and antenna check of the ECO
# ==========================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS)/antenna.rpt
set violations [ant::antenna_violation_count]
if {![string is integer -strict $violations]} {
  utl::error ECO 60 "the antenna check gave no violation count"
}
puts "ECO final antenna violations: $violations"
if {$violations != 0} {
  utl::error ECO 61 "$violations antenna violations on the spliced layout"
}

write_db $::env(ODB)
