# ==========================================================================
# sdc_procedures.tcl : location of the sign-off SDC procedures
# ==========================================================================

# The port budgets use at_mean_arrival of the sign-off command. Its file is
# named here alone, and SIGNOFF_SDC in the environment moves it.
if {[info exists ::env(SIGNOFF_SDC)]} {
  set sdc_procedures $::env(SIGNOFF_SDC)
} else {
  set sdc_procedures /opt/signoff/sdc.tcl
}
