# ==========================================================================
# post_global_place_150.tcl : the base's stitch and port buffers, then
# the port buffers at their pins (150 MHz grade)
# ==========================================================================

source [file join [file dirname [info script]] post_global_place.tcl]
source [file join [file dirname [info script]] port_places.tcl]
