# ==========================================================================
# capture_regions.tcl : each SRAM's capture flops in a band at its pins
# ==========================================================================

# The read path of an SRAM has 0.66 ns for wire and skew at 6.667 ns. On
# the first layout of the 150 MHz grade its worst path ran from A_DOUT[38]
# of a tag macro through a buffer at the pin, driving 166 fF at 0.53 ns of
# slew, to a capture flop that the placer had put 650 um away, beside the
# next macro column. Each macro's capture flops (cap_q of its wrapper)
# therefore get an exclusive region: a band of CAPTURE_BAND_ROWS rows
# along the edge that holds the macro's pins, across its full width, just
# outside its halo. The gates between pin and flop follow them.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows   $::env(CAPTURE_BAND_ROWS)
set halo   [expr {round($::env(CAPTURE_BAND_HALO) * $micron)}]
set band   [expr {$rows * $row_height}]

proc snap_row {y core row_height up} {
  set offset [expr {double($y - [$core yMin]) / $row_height}]
  set steps [expr {$up ? int(ceil($offset - 1e-9)) : int(floor($offset + 1e-9))}]
  return [expr {[$core yMin] + $steps * $row_height}]
}

# Plain names of the scan and plain flops, by wrapper
set flops_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.cap_q\[\d+\]} $name -> wrapper]} {
    dict lappend flops_of $wrapper $inst
  }
}

set regions 0
set members 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$macro getName]]
  set wrapper [regsub {\.u_sram\.u_macro$|\.u_macro$} $name ""]
  if {![dict exists $flops_of $wrapper]} {
    utl::info FLW 9420 "$name: no capture flops named $wrapper.cap_q, no band"
    continue
  }
  set pin [$macro findITerm {A_DOUT[0]}]
  if {$pin eq "NULL"} {
    utl::error FLW 9421 "$name has no A_DOUT\[0\]"
  }
  set box  [$macro getBBox]
  set pbox [$pin getBBox]
  if {[$pbox yMin] <= [$box yMin]} {
    set y2 [snap_row [expr {[$box yMin] - $halo}] $core $row_height 0]
    set y1 [expr {$y2 - $band}]
  } elseif {[$pbox yMax] >= [$box yMax]} {
    set y1 [snap_row [expr {[$box yMax] + $halo}] $core $row_height 1]
    set y2 [expr {$y1 + $band}]
  } else {
    utl::error FLW 9422 "$name: A_DOUT\[0\] is on neither the south nor the north edge"
  }
  if {$y1 < [$core yMin] || $y2 > [$core yMax]} {
    utl::error FLW 9423 "$name: its capture band leaves the core"
  }
  set region [odb::dbRegion_create $block "capture_band_$regions"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  foreach flop [dict get $flops_of $wrapper] {
    $region addInst $flop
    incr members
  }
  incr regions
}
utl::info FLW 9424 "$regions capture bands of $rows rows hold $members flops"
