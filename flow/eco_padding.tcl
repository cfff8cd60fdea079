# ==========================================================================
# eco_padding.tcl : spare room around the alarm change
# ==========================================================================

set padded {}
foreach pattern $::env(ECO_PADDING_CELLS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    utl::warn FLW 9101 "ECO padding pattern $pattern matches no cell"
  }
  lappend padded {*}$cells
}

set_placement_padding -instances $padded \
  -left $::env(ECO_PADDING_SITES) -right $::env(ECO_PADDING_SITES)
utl::info FLW 9102 "ECO padding on [llength $padded] cells"
