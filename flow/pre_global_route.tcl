# ==========================================================================
# pre_global_route.tcl : padding and layers before global route
# ==========================================================================

# The repair after global route legalizes again, and the padding is not
# kept in the database.
source [file join [file dirname [info script]] eco_padding.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
