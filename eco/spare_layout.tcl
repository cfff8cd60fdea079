# ==========================================================================
# spare_layout.tcl : metal-only alarm edits on the routed derivative
# ==========================================================================

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Base netlist and places
# --------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_record {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_record $inst]
}

# --------------------------------------------------------------------------
# Edits, rebuilt from spares
# --------------------------------------------------------------------------

source $::env(EDITS)
source $::env(SPARE_MAP)

# --------------------------------------------------------------------------
# Base layers unchanged
# --------------------------------------------------------------------------

set cells_now [dict create]
foreach inst [$block getInsts] {
  dict set cells_now [$inst getName] [cell_record $inst]
}
set differences 0
dict for {name record} $base_cells {
  if {![dict exists $cells_now $name]} {
    puts "ECO base layers: $name removed"
    incr differences
  } elseif {[dict get $cells_now $name] ne $record} {
    puts "ECO base layers: $name changed from $record to [dict get $cells_now $name]"
    incr differences
  }
}
dict for {name record} $cells_now {
  if {![dict exists $base_cells $name]} {
    puts "ECO base layers: $name added"
    incr differences
  }
}
if {$differences > 0} {
  utl::error ECO 40 "$differences cells differ from the base"
}
puts "ECO base layers: [dict size $cells_now] cells, each master and place as in the base"

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# A net is changed when its pins differ from the base. Its wires go, and
# every other net keeps its own.
set changed {}
set empty {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {[llength $pins] == 0 && ![dict exists $base_pins $name]} {
    lappend empty $net
  } elseif {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
    lappend changed $name
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
foreach name [dict keys $base_pins] {
  if {[$block findNet $name] eq "NULL"} {
    puts "ECO nets: $name left without pins and removed"
  }
}

set handle [open $::env(CHANGED_NETS) w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[$net getSigType] ni {SIGNAL}} {
    utl::error ECO 41 "the edits changed $name, a [$net getSigType] net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
puts "ECO nets: [llength $changed] changed, to be routed again"

# --------------------------------------------------------------------------
# Spares taken
# --------------------------------------------------------------------------

# Each spare with the farthest pin of its nets (Manhattan, um)
set micron [$block getDbUnitsPerMicron]
set handle [open $::env(SPARE_USES) w]
puts $handle [format "%-44s %-6s %-28s %9s %9s %9s" edit_cell function spare x_um y_um reach_um]
foreach use $spare_uses {
  lassign $use edit kind name
  set spare [$block findInst $name]
  lassign [spare_centre $spare] x y
  set reach 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie* [$net getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} continue
      lassign [spare_centre [$other getInst]] ox oy
      set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
    }
  }
  puts $handle [format "%-44s %-6s %-28s %9.1f %9.1f %9.1f" [plain $edit] $kind $name \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] [expr {$reach / double($micron)}]]
}
close $handle

write_db  $::env(ECO_EDIT_ODB)
write_def $::env(PATCHED_DEF)
