# ==========================================================================
# placement_blockages.tcl : tag channels open, stranded areas closed
# ==========================================================================

# Every SRAM pin is on the edge that faces its channel, and no vertical
# layer crosses a macro. The placer does not see that, so cells that it
# put across a macro from their pins overflowed the macro rows in global
# routing.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo   [expr {round($::env(STRANDED_AREA_HALO) * $micron)}]

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# The macro placer lays soft blockages over the channels that it takes
# for dead ends, the west halves of the tag channels. The capture
# registers then went across the macros, so every soft blockage that does
# not cover its own macro goes.
set removed 0
foreach blockage [$block getBlockages] {
  set macro [$blockage getInstance]
  if {![$blockage isSoft] || $macro eq "NULL"} {
    continue
  }
  set area [$blockage getBBox]
  set body [$macro getBBox]
  if {[$area xMin] > [$body xMin] || [$area yMin] > [$body yMin] ||
      [$area xMax] < [$body xMax] || [$area yMax] < [$body yMax]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 9500 "$removed soft blockages removed from the channels"

# --------------------------------------------------------------------------
# Stranded areas
# --------------------------------------------------------------------------

# Below the first tag row and beside the directory the core is reached from
# the channels only across a macro. Both areas are closed to placement,
# except the southwest corner that holds the clock and scan port buffers.
set core      [$block getCoreArea]
set tag_x2    0
set first_row ""
set dir_box   ""
foreach macro [$block getInsts] {
  set name [string map {\\ {}} [$macro getName]]
  if {![[$macro getMaster] isBlock] || ![string match u_tag_cache.* $name]} {
    continue
  }
  set box [$macro getBBox]
  set tag_x2 [expr {max($tag_x2, [$box xMax])}]
  if {$first_row eq "" || [$box yMin] < $first_row} {
    set first_row [$box yMin]
  }
  if {$name eq "u_tag_cache.u_dir.u_macro"} {
    set dir_box $box
  }
}
if {$dir_box eq ""} {
  utl::error FLW 9501 "no directory macro u_tag_cache.u_dir.u_macro"
}

set corner_keep [expr {round($::env(PORT_CORNER_KEEP) * $micron)}]
odb::dbBlockage_create $block [expr {[$core xMin] + $corner_keep}] [$core yMin] \
  [expr {$tag_x2 + $halo}] [expr {$first_row - $halo}]
odb::dbBlockage_create $block [$core xMin] [expr {[$dir_box yMin] - $halo}] \
  [expr {[$dir_box xMin] - $halo}] [expr {[$dir_box yMax] + $halo}]
utl::info FLW 9502 "placement closed below the first tag row and west of the directory"
