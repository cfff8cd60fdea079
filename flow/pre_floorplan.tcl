# ==========================================================================
# pre_floorplan.tcl : cells held before the floorplan step
# ==========================================================================

source [file join [file dirname [info script]] scan_keep.tcl]
source [file join [file dirname [info script]] event_keep.tcl]
