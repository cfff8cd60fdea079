# ==========================================================================
# pre_global_place_150.tcl : the base's padding and blockages, then the
# capture bands of the SRAMs (150 MHz grade)
# ==========================================================================

source [file join [file dirname [info script]] pre_global_place.tcl]
source [file join [file dirname [info script]] capture_regions.tcl]
