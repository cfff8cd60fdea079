# ==========================================================================
# picture.tcl : layout picture from a DEF
# ==========================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Blockages/*" visible false

  # Cells and nets of an ECO, where HIGHLIGHT names them, and cells alone
  # where HIGHLIGHT_CELLS does
  if {[info exists ::env(HIGHLIGHT)]} {
    foreach pattern $::env(HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
      select -type Net -name $pattern -highlight 0
    }
  }
  if {[info exists ::env(HIGHLIGHT_CELLS)]} {
    foreach pattern $::env(HIGHLIGHT_CELLS) {
      select -type Inst -name $pattern -highlight 0
    }
  }

  # About 800 pixels across the die
  set die [[ord::get_db_block] getDieArea]
  set microns [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$microns / 800.0}] $::env(PNG)
}

# Display controls exist only once the viewer runs, even offscreen.
gui::show draw_picture false
