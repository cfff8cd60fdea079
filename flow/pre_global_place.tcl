# ==========================================================================
# pre_global_place.tcl : padding and blockages before placement
# ==========================================================================

source [file join [file dirname [info script]] eco_padding.tcl]
source [file join [file dirname [info script]] placement_blockages.tcl]
