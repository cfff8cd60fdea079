# ==========================================================================
# spare_map.tcl : alarm edits mapped onto the base's spare cells
# ==========================================================================

# The edits create their gates as unplaced cells. Each one is rebuilt here
# from spare cells of the base, its pins moved onto them, and then
# deleted, so that no cell is added and no base cell moves.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Spare functions
# --------------------------------------------------------------------------

# Function, spare master and output pin
set spare_kinds {
  NAND2 sg13g2_nand2_1       Y
  NOR2  sg13g2_nor2_1        Y
  AND2  sg13g2_and2_2        X
  OR2   sg13g2_or2_2         X
  XOR2  sg13g2_xor2_1        X
  INV   sg13g2_inv_2         Y
  AOI21 sg13g2_a21oi_1       Y
  OAI21 sg13g2_o21ai_1       Y
  MUX2  sg13g2_mux2_1        X
  BUF   sg13g2_buf_4         X
  DLY   sg13g2_dlygate4sd3_1 X
}

# Each master that the edits use, as spare functions. An entry is the
# function, its output (OUT for the cell's own output) and its pins, each
# taken from a pin of the cell or from an earlier output.
set rebuild {
  sg13g2_or2_1         {{OR2 OUT {A A B B}}}
  sg13g2_or2_2         {{OR2 OUT {A A B B}}}
  sg13g2_and2_1        {{AND2 OUT {A A B B}}}
  sg13g2_and2_2        {{AND2 OUT {A A B B}}}
  sg13g2_nand2_1       {{NAND2 OUT {A A B B}}}
  sg13g2_nand2_2       {{NAND2 OUT {A A B B}}}
  sg13g2_nor2_1        {{NOR2 OUT {A A B B}}}
  sg13g2_nor2_2        {{NOR2 OUT {A A B B}}}
  sg13g2_xor2_1        {{XOR2 OUT {A A B B}}}
  sg13g2_inv_1         {{INV OUT {A A}}}
  sg13g2_inv_2         {{INV OUT {A A}}}
  sg13g2_buf_1         {{BUF OUT {A A}}}
  sg13g2_buf_2         {{BUF OUT {A A}}}
  sg13g2_buf_4         {{BUF OUT {A A}}}
  sg13g2_a21oi_1       {{AOI21 OUT {A1 A1 A2 A2 B1 B1}}}
  sg13g2_a21oi_2       {{AOI21 OUT {A1 A1 A2 A2 B1 B1}}}
  sg13g2_o21ai_1       {{OAI21 OUT {A1 A1 A2 A2 B1 B1}}}
  sg13g2_mux2_1        {{MUX2 OUT {A0 A0 A1 A1 S S}}}
  sg13g2_mux2_2        {{MUX2 OUT {A0 A0 A1 A1 S S}}}
  sg13g2_dlygate4sd3_1 {{DLY OUT {A A}}}
  sg13g2_xnor2_1       {{XOR2 n1 {A A B B}} {INV OUT {A n1}}}
  sg13g2_a21o_1        {{AOI21 n1 {A1 A1 A2 A2 B1 B1}} {INV OUT {A n1}}}
  sg13g2_and3_1        {{AND2 n1 {A A B B}} {AND2 OUT {A n1 B C}}}
  sg13g2_or3_1         {{OR2 n1 {A A B B}} {OR2 OUT {A n1 B C}}}
  sg13g2_nand3_1       {{AND2 n1 {A A B B}} {NAND2 OUT {A n1 B C}}}
  sg13g2_nor3_1        {{OR2 n1 {A A B B}} {NOR2 OUT {A n1 B C}}}
  sg13g2_and4_1        {{NAND2 n1 {A A B B}} {NAND2 n2 {A C B D}} {NOR2 OUT {A n1 B n2}}}
  sg13g2_or4_1         {{NOR2 n1 {A A B B}} {NOR2 n2 {A C B D}} {NAND2 OUT {A n1 B n2}}}
  sg13g2_nand4_1       {{AND2 n1 {A A B B}} {AND2 n2 {A C B D}} {NAND2 OUT {A n1 B n2}}}
  sg13g2_nor4_1        {{NOR2 n1 {A A B B}} {NOR2 n2 {A C B D}} {AND2 OUT {A n1 B n2}}}
  sg13g2_nand2b_1      {{INV n1 {A B}} {OR2 OUT {A A_N B n1}}}
  sg13g2_nor2b_1       {{INV n1 {A A}} {AND2 OUT {A n1 B B_N}}}
  sg13g2_nand3b_1      {{INV n1 {A A_N}} {AND2 n2 {A n1 B B}} {NAND2 OUT {A n2 B C}}}
  sg13g2_a22oi_1       {{AND2 n1 {A A1 B A2}} {AOI21 OUT {A1 B1 A2 B2 B1 n1}}}
  sg13g2_a221oi_1      {{AND2 n1 {A A1 B A2}} {AND2 n2 {A B1 B B2}} {OR2 n3 {A n1 B n2}} {NOR2 OUT {A n3 B C1}}}
}

# --------------------------------------------------------------------------
# Free spares
# --------------------------------------------------------------------------

# A spare gate is free while its output is open, a spare flop while its
# data input is tied.
set kind_master [dict create]
set kind_output [dict create]
foreach {kind master output} $spare_kinds {
  dict set kind_master $kind $master
  dict set kind_output $kind $output
}
# Spares whose output pin a held route found shut in by other wiring are
# listed in SPARE_EXCLUDE and passed over.
set excluded {}
if {[info exists ::env(SPARE_EXCLUDE)] && [file exists $::env(SPARE_EXCLUDE)]} {
  set handle [open $::env(SPARE_EXCLUDE)]
  set excluded [split [string trim [read $handle]] "\n"]
  close $handle
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $excluded} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    dict lappend free FLOP $inst
    continue
  }
  dict for {kind kind_name} $kind_master {
    if {$kind_name eq $master} {
      dict lappend free $kind $inst
    }
  }
}
if {[dict size $free] == 0} {
  utl::error ECO 30 "the base has no spare cells"
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kind x y} {
  set best ""
  set best_distance 0
  if {![dict exists $::free $kind]} {
    utl::error ECO 31 "no spare $kind in the base"
  }
  foreach inst [dict get $::free $kind] {
    lassign [spare_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 32 "every spare $kind is taken"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# Spare pins sit on dont_touch tie nets, so the hold is lifted while a pin
# moves and then set again.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# --------------------------------------------------------------------------
# Places of the new gates
# --------------------------------------------------------------------------

# Each new gate aims at the median of the cells on its nets, in x and in y,
# which gives the least sum of Manhattan distances to them. The mean, used
# up to the first build of release 1.6, was pulled by far loads: the abort
# OR aimed over 100 um west of the abort's driver and of its nearest load,
# both on the worst path, because three of its loads lie 500 um away. New
# gates on the same nets take the aims of earlier passes.
proc median {values} {
  set sorted [lsort -integer $values]
  set count  [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2 == 1} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2}]
}

set aims [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_new {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[$peer isPlaced]} {
          lassign [spare_centre $peer] px py
        } elseif {[dict exists $aims $peer]} {
          lassign [dict get $aims $peer] px py
        } else {
          continue
        }
        lappend xs $px
        lappend ys $py
      }
    }
    if {[llength $xs] > 0} {
      dict set aims $inst [list [median $xs] [median $ys]]
    }
  }
}

# --------------------------------------------------------------------------
# Rebuild
# --------------------------------------------------------------------------

set spare_uses {}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 33 "[$inst getName] has no output"
}

# The sticky flop takes a spare flop as it stands in the chain: the flop
# that the edit put behind it gets its scan input back, and the spare's
# data input and output take the edit's nets.
proc rebuild_flop {inst} {
  lassign [dict get $::aims $inst] x y
  set spare [take_spare FLOP $x $y]
  set sticky_net [[$inst findITerm Q] getNet]
  set scan_net   [[$inst findITerm SCD] getNet]
  foreach load [$sticky_net getITerms] {
    if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "SCD"} {
      move_pin [$load getInst] SCD $scan_net
    }
  }
  set data_net [[$inst findITerm D] getNet]
  set spare_q  [[$spare findITerm Q] getNet]
  set loads {}
  foreach load [$sticky_net getITerms] {
    if {[$load getInst] ne $inst} {
      lappend loads [list [$load getInst] [[$load getMTerm] getName]]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  move_pin $spare D $data_net
  foreach load $loads {
    move_pin {*}$load $spare_q
  }
  if {[llength [$sticky_net getITerms]] == 0} {
    odb::dbNet_destroy $sticky_net
  }
  lappend ::spare_uses [list [$inst getName] FLOP [$spare getName]]
  puts "ECO spare flop: [$spare getName] for [plain [$inst getName]], scan chain unchanged"
}

proc rebuild_gate {inst} {
  set master [[$inst getMaster] getName]

  # Synthesis at the transition limit takes stronger sizes (inv_4 in the
  # tag word cone), which are rebuilt as the function of size 1
  if {![dict exists $::rebuild $master]} {
    set function [regsub {_[0-9]+$} $master _1]
    if {![dict exists $::rebuild $function]} {
      utl::error ECO 34 "no spare rebuild for [$inst getName] ($master)"
    }
    puts "ECO rebuild: [$inst getName] ($master) as $function"
    set master $function
  }
  if {![dict exists $::aims $inst]} {
    utl::error ECO 35 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $::aims $inst] x y
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [[[output_iterm $inst] getMTerm] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  set inner [dict create]
  set index 0
  foreach step [dict get $::rebuild $master] {
    lassign $step kind result connections
    set spare [take_spare $kind $x $y]
    foreach {pin source} $connections {
      if {[dict exists $inner $source]} {
        move_pin $spare $pin [dict get $inner $source]
      } elseif {[dict exists $pins $source]} {
        move_pin $spare $pin [dict get $pins $source]
      } else {
        utl::error ECO 36 "[$inst getName]: pin $source of the rebuild is not connected"
      }
    }
    if {$result eq "OUT"} {
      set net [dict get $pins $output]
    } else {
      set net [odb::dbNet_create $::block "[plain [$inst getName]]_$index"]
      $net setSigType SIGNAL
      dict set inner $result $net
      incr index
    }
    move_pin $spare [dict get $::kind_output $kind] $net
    lappend ::spare_uses [list [$inst getName] $kind [$spare getName]]
  }
}

# The gates with the widest fan-out choose first.
proc fanout {inst} {
  set iterm [output_iterm $inst]
  return [llength [[$iterm getNet] getITerms]]
}
set order [lsort -command {apply {{a b} {expr {[fanout $b] - [fanout $a]}}}} $eco_new]

foreach inst $order {
  if {[[$inst getMaster] isSequential]} {
    rebuild_flop $inst
  } else {
    rebuild_gate $inst
  }
}
foreach inst $eco_new {
  odb::dbInst_destroy $inst
}
puts "ECO spares: [llength $eco_new] edit cells rebuilt from [llength $spare_uses] spare cells,\
      [llength $excluded] spares passed over"
