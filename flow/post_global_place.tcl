# ==========================================================================
# post_global_place.tcl : scan stitch, port buffers at their pins
# ==========================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] port_places.tcl]
