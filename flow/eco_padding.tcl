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

# Spare gates of the derivative
# In a group of abutting spares the tie nets ran over the spares' own
# outputs, and the held route of the metal-only ECO then found five of six
# or2_2 outputs near the fetch cone shut in. Each spare gate keeps
# SPARE_PAD_SITES free on either side.
if {[info exists ::env(SPARE_PAD_SITES)] && $::env(SPARE_PAD_SITES) ne ""} {
  set spares {}
  foreach inst [get_cells -quiet spare_*] {
    if {![string match *_tie* [get_name $inst]] && ![string match *sdfrbpq* [get_property $inst ref_name]]} {
      lappend spares $inst
    }
  }
  if {[llength $spares] > 0} {
    set_placement_padding -instances $spares -left $::env(SPARE_PAD_SITES) -right $::env(SPARE_PAD_SITES)
    utl::info FLW 9103 "spare padding on [llength $spares] cells"
  }
}
