# ==========================================================================
# ci_checks.tcl : constraint, macro and supply checks after placement
# ==========================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "CHECK $name: pass"
  } else {
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failures
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set problems {}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
  foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]

    # check_setup counts only paths from clocked starts, so the first
    # stages that sample the core reset port under its set_max_delay are
    # listed too. An endpoint stays a problem unless a path reaches it with
    # a slack.
    set timed 0
    foreach path [find_timing_paths -to [get_pins -quiet $name] -path_delay max] {
      if {[get_property $path slack] ne ""} {
        set timed 1
      }
    }
    if {!$timed} {
      lappend problems $name
    }
  }
}
verdict unconstrained_endpoints $problems

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend problems "no macros in the design"
}
verdict macros $problems

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Before detailed placement cells stand off the rows, so only the grid
# itself and the supply nets of every pin are judged then.
set grid_options {}
if {[info exists ::env(GRID_CHECK)] && $::env(GRID_CHECK) eq "floorplan"} {
  set grid_options -floorplanning
}

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "no supply net $name"
  } elseif {[catch {check_power_grid -net $name {*}$grid_options} message]} {
    lappend problems "$name: $message"
  }
}
verdict supplies $problems

if {$failures > 0} {
  exit 1
}
