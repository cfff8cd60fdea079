# ==========================================================================
# post_global_place.tcl : scan stitch and port buffers after placement
# ==========================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
