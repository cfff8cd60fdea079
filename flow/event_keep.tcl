# ==========================================================================
# event_keep.tcl : drivers of the event nets held
# ==========================================================================

# Timing repair rebuilt the kill gate from the sources of both events,
# which merged them again. Holding the drivers keeps each event on its own
# gate, while the nets can still take buffers.
source [file join [file dirname [info script]] event_nets.tcl]
foreach name $event_nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    utl::error FLW 9510 "event net $name not found"
  }
  set drivers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $drivers] != 1} {
    utl::error FLW 9511 "event net $name has [llength $drivers] drivers"
  }
  set_dont_touch $drivers
}
utl::info FLW 9512 "drivers of [llength $event_nets] event nets held"
