# ==========================================================================
# post_global_place_3w.tcl : spare cells, then the base's stitch
# ==========================================================================

# The spare flops are created first, so that the stitch takes them into
# the chains by location like every other flop.
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] post_global_place.tcl]
