# ==========================================================================
# alarm_edits.tcl : netlist edits of the alarm change
# ==========================================================================

# Each edit follows one line of the RTL change. The nets named here are
# the event nets that synthesis keeps (abort_event, discard_event, the
# fetch terms kill, abandon and tag_word, and u_regs.perform) and register
# outputs, so every cut point is a signal of the RTL and no cone is
# matched by patterns.

set block [ord::get_db_block]

set eco_new     {}
set eco_touched {}
set eco_rewired {}

# --------------------------------------------------------------------------
# Netlist access
# --------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error ECO 10 "no net $name"
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error ECO 11 "no instance $name"
}

# Registers carry the kind of flop after a dollar sign.
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set full [plain [$inst getName]]
    if {[regsub {\$.*$} $full ""] eq $name && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 12 "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 13 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net and every net that buffers repeat from it carry one signal.
proc family {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Loads of a signal, past the buffers that repeat it
proc family_loads {net} {
  set loads {}
  foreach member [family $net] {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Reset and shift-enable trees are buffered up to the fanout limit of 8,
# so a new flop takes the nearest net of the same tree, one buffer stage
# up and every stage down, that has a free load, or a buffer of its own.
proc net_with_room {net near} {
  set limit 8
  set root $net
  set driver [driver_inst $net]
  if {$driver ne "" && [is_buffer $driver]} {
    set root [pin_net $driver A]
  }
  set box [$near getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach member [family $root] {
    set loads 0
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set source [driver_inst $member]
    if {$loads >= $limit || $source eq ""} {
      continue
    }
    set origin [$source getBBox]
    set distance [expr {abs([$origin xMin] - $x) + abs([$origin yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [net_by_split $net $near]
  }
  return $best
}

# Where every net of the tree holds the limit, a new buffer on the net
# takes over the pin of the flop beside the new one and drives both, so no
# net of the tree gains a load.
proc net_by_split {net near} {
  set taken ""
  foreach iterm [$near getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      set taken $iterm
    }
  }
  if {$taken eq ""} {
    utl::error ECO 16 "[$near getName] has no input on [$net getName] to hand to a buffer"
  }
  incr ::eco_splits
  set room [gate eco_room_$::eco_splits sg13g2_buf_2 [list A $net] X]
  attach $near [[$taken getMTerm] getName] $room
  puts "ECO room: [$net getName] holds its loads, eco_room_$::eco_splits drives\
        [plain [$near getName]]/[[$taken getMTerm] getName] and the new flop"
  return $room
}
set ::eco_splits 0

# The drivers of the event nets are held against timing repair, and the
# hold is lifted only while a pin of theirs is rewired.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 14 "[$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::eco_touched [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error ECO 15 "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  foreach {pin net} $pins {
    attach $inst $pin $net
  }
  lappend ::eco_new $inst
  return $inst
}

# A gate and its output net, named after the edit. Cell and net names
# differ, since a netlist reader takes them from one name space.
proc gate {name master pins output} {
  set net [new_net ${name}_net]
  new_cell $name $master [concat $pins [list $output $net]]
  return $net
}

# --------------------------------------------------------------------------
# Substitution inside a cone
# --------------------------------------------------------------------------

# The cone of the target pins, back to registers, macros, ports and the
# old signal, reads new_net in place of old_net. A gate of the cone whose
# output also serves logic outside it is copied, and the copy takes the
# new signal. Other gates of the cone are rewired in place.
proc substitute {label targets old_net new_net} {
  set old [family $old_net]
  set cone [dict create]
  set stack {}
  foreach target $targets {
    lappend stack [$target getNet]
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [lsearch -exact $old $net] >= 0} continue
    set inst [driver_inst $net]
    if {$inst eq "" || [dict exists $cone $inst]} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getNet]
      }
    }
  }

  # Gates whose value depends on the old signal
  set dependent [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $cone] {
      if {[dict exists $dependent $inst]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_inst $net]}]
        if {[lsearch -exact $old $net] >= 0 || ($driver ne "" && [dict exists $dependent $driver])} {
          dict set dependent $inst 1
          set changed 1
          break
        }
      }
    }
  }

  # Gates that must keep their old value for loads outside the cone
  set target_set [dict create]
  foreach target $targets {
    dict set target_set $target 1
  }
  set keep [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $dependent] {
      if {[dict exists $keep $inst]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal] || [dict exists $target_set $load]} continue
          set reader [$load getInst]
          if {![dict exists $dependent $reader] || [dict exists $keep $reader]} {
            dict set keep $inst 1
            set changed 1
            break
          }
        }
        foreach bterm [[$out getNet] getBTerms] {
          dict set keep $inst 1
          set changed 1
        }
      }
    }
  }

  # Copies of the kept gates
  set copy_net [dict create]
  set index 0
  foreach inst [dict keys $keep] {
    dict set copy_net $inst [new_net eco_${label}_${index}_net]
    dict set copy_name $inst eco_${label}_$index
    incr index
  }
  foreach inst [dict keys $keep] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend pins $pin [dict get $copy_net $inst]
        continue
      }
      set driver [driver_inst $net]
      if {[lsearch -exact $old $net] >= 0} {
        lappend pins $pin $new_net
      } elseif {$driver ne "" && [dict exists $keep $driver]} {
        lappend pins $pin [dict get $copy_net $driver]
      } else {
        lappend pins $pin $net
      }
    }
    new_cell [dict get $copy_name $inst] [[$inst getMaster] getName] $pins
  }

  # Gates rewired in place, then the target pins
  set in_place 0
  foreach inst [dict keys $dependent] {
    if {[dict exists $keep $inst]} continue
    incr in_place
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [driver_inst $net]
      if {[lsearch -exact $old $net] >= 0} {
        attach $inst [[$iterm getMTerm] getName] $new_net
      } elseif {$driver ne "" && [dict exists $keep $driver]} {
        attach $inst [[$iterm getMTerm] getName] [dict get $copy_net $driver]
      }
    }
    lappend ::eco_rewired [$inst getName]
  }
  foreach target $targets {
    set net [$target getNet]
    set driver [driver_inst $net]
    if {[lsearch -exact $old $net] >= 0} {
      attach [$target getInst] [[$target getMTerm] getName] $new_net
    } elseif {$driver ne "" && [dict exists $keep $driver]} {
      attach [$target getInst] [[$target getMTerm] getName] [dict get $copy_net $driver]
    }
  }
  set direct 0
  foreach target $targets {
    if {[lsearch -exact $old [$target getNet]] >= 0} {
      incr direct
    }
  }
  if {[dict size $dependent] == 0 && $direct == 0} {
    utl::error ECO 16 "$label: the cone of the targets does not read [$old_net getName]"
  }
  puts "ECO edit $label: [dict size $cone] gates in the cone, [dict size $dependent] read\
        [plain [$old_net getName]], [dict size $keep] copied, $in_place rewired in place"
}

# The scan flop that the sticky flop goes in front of. It is commit_q,
# unless ECO_SCAN_CHAINS names the base's chain list and commit_q's chain
# is not one of the shortest: the flop then goes in front of the nearest
# core-clock flop of a shortest chain, so that the chains stay within one
# flop of each other. Synchronizer stages and handshake toggles are left
# out, because the crossing checks name them.
proc scan_successor {near} {
  if {![info exists ::env(ECO_SCAN_CHAINS)] || $::env(ECO_SCAN_CHAINS) eq ""} {
    return $near
  }
  set handle [open $::env(ECO_SCAN_CHAINS) r]
  set chain ""
  set members [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+)\s*$} $line -> chain]} continue
    if {$chain ne "" && [regexp {^\s+\d+\s+(\S+)\s+(\S+)\s*$} $line -> clock flop]} {
      dict lappend members $chain [list $clock $flop]
    }
  }
  close $handle
  if {[dict size $members] == 0} {
    utl::error ECO 18 "no scan chains in $::env(ECO_SCAN_CHAINS)"
  }
  set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $members {llength $flops}]]
  set near_name [plain [$near getName]]
  dict for {chain flops} $members {
    if {[lsearch -exact -index 1 $flops $near_name] >= 0 && [llength $flops] == $shortest} {
      return $near
    }
  }
  set box [$near getBBox]
  set best ""
  set best_distance 0
  dict for {chain flops} $members {
    if {[llength $flops] != $shortest} continue
    foreach entry $flops {
      lassign $entry clock name
      if {$clock ne "core_clk" || [string match *sync* $name] || [string match *toggle_q* $name]} continue
      set inst [find_inst $name]
      set other [$inst getBBox]
      set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 19 "no core-clock flop on a shortest scan chain"
  }
  return $best
}

# The data pin of a flop reads the OR of its old value and a new term.
proc or_into_data {label flop term} {
  set data [[$flop findITerm D] getNet]
  set net [gate eco_${label} sg13g2_or2_1 [list A $data B $term] X]
  attach $flop D $net
}

# --------------------------------------------------------------------------
# Signals of the base
# --------------------------------------------------------------------------

set abort_net    [find_net abort_event]
set discard_net  [find_net discard_event]
set kill_net     [find_net u_fetch.kill]
set abandon_net  [find_net u_fetch.abandon]
set tag_word_net [find_net u_fetch.tag_word]

set alarm_q      [pin_net [find_register u_fetch.alarm_q] Q]
set cmd_valid_q  [pin_net [find_register u_fetch.cmd_valid_q] Q]
set cmd_data_q   [pin_net [find_register u_fetch.cmd_data_q] Q]
set cmd_ready    [lindex [family [find_net flash_cmd_ready]] end]

# --------------------------------------------------------------------------
# Abort event takes the registered alarm
# --------------------------------------------------------------------------

# abort_event = discard_event | alarm_event. The driver of the kept abort
# net moves onto a new net, and an OR with the alarm drives the abort.
set abort_driver [driver_inst $abort_net]
set abort_pin ""
foreach iterm [$abort_driver getITerms] {
  if {[$iterm isOutputSignal]} {
    set abort_pin [[$iterm getMTerm] getName]
  }
}
set abort_base [new_net eco_abort_base]
attach $abort_driver $abort_pin $abort_base
new_cell eco_abort sg13g2_or2_1 [list A $abort_base B $alarm_q X $abort_net]

# --------------------------------------------------------------------------
# Fetch rules
# --------------------------------------------------------------------------

# Tag words are dropped only by a discard: tag_word reads discard_event
# where it read kill.
substitute tag_word [family_loads $tag_word_net] $kill_net $discard_net

# Tag commands are marked discarded only by a discard.
set entries {}
foreach inst [$block getInsts] {
  if {[string match {u_fetch.cq_discard_q\[*\]$*} [plain [$inst getName]]]} {
    lappend entries [$inst findITerm D]
  }
}
if {[llength $entries] == 0} {
  utl::error ECO 17 "no u_fetch.cq_discard_q flops"
}
substitute cq_discard $entries $kill_net $discard_net

# An abort abandons the job in progress: job_abandon_q and pf_want_q read
# abandon || kill where they read abandon.
set abandon_or_kill [gate eco_abandon sg13g2_or2_1 [list A $abandon_net B $kill_net] X]
substitute abandon [list [[find_register u_fetch.job_abandon_q] findITerm D] \
                         [[find_register u_fetch.pf_want_q] findITerm D]] $abandon_net $abandon_or_kill

# An abort marks a data command still waiting for flash_cmd_ready as
# discarded: kill && cmd_valid_q && cmd_data_q && !cmd_fire.
set ready_n  [gate eco_cmd_ready_n sg13g2_inv_1 [list A $cmd_ready] Y]
set waiting  [gate eco_cmd_waiting sg13g2_and4_1 [list A $kill_net B $cmd_valid_q C $cmd_data_q D $ready_n] X]
or_into_data cmd_discard [find_register u_fetch.cmd_discard_q] $waiting

# --------------------------------------------------------------------------
# Sticky alarm and its STATUS bit
# --------------------------------------------------------------------------

set perform    [find_net u_regs.perform]
set req_write  [pin_net [find_register u_ring_node.req_write_q] Q]
set wdata_8    [pin_net [find_register {u_ring_node.req_wdata_q[8]}] Q]
foreach bit {0 1 2 3 4 5 6 7} {
  set index($bit) [pin_net [find_register "u_ring_node.req_index_q\[$bit\]"] Q]
}

# perform && req_index == REG_STATUS (8'h02)
set high_zero  [gate eco_index_high sg13g2_nor4_1 [list A $index(7) B $index(6) C $index(5) D $index(4)] Y]
set low_match  [gate eco_index_low sg13g2_nor3_1 [list A $index(3) B $index(2) C $index(0)] Y]
set status_hit [gate eco_status_hit sg13g2_and4_1 [list A $perform B $high_zero C $low_match D $index(1)] X]

# The sticky flop: set by the alarm, cleared by a STATUS write of bit 8,
# the alarm winning. It shares the clock leaf of u_regs.commit_q, which the
# same RTL block writes, takes reset and shift enable from the same trees,
# and goes in front of the flop that scan_successor picks in its chain.
set commit_q  [find_register u_regs.commit_q]
set sticky_q  [new_net u_regs.alarm_sticky_q]
set keep_now  [gate eco_sticky_keep sg13g2_nand3_1 [list A $status_hit B $req_write C $wdata_8] Y]
# The ring-side terms reach core flops, and in shift mode both clocks come
# from one waveform, so their hold is timed. A delay cell on each new term
# keeps it positive at the fast corner (the first ECO layout missed it by
# 11 ps), while the core-side alarm term stays direct.
set keep_n    [gate eco_sticky_keep_hold sg13g2_dlygate4sd3_1 [list A $keep_now] X]
set sticky_d  [gate eco_sticky_next sg13g2_a21o_1 [list A1 $sticky_q A2 $keep_n B1 $alarm_q] X]
# A spare flop that takes this cell's place keeps the reset and shift
# enable that it was laid with, so the nets given here only stand in until
# the spares are mapped, and need no free load.
if {[info exists ::eco_spare_flops]} {
  set sticky_reset [pin_net $commit_q RESET_B]
  set sticky_shift [pin_net $commit_q SCE]
} else {
  set sticky_reset [net_with_room [pin_net $commit_q RESET_B] $commit_q]
  set sticky_shift [net_with_room [pin_net $commit_q SCE] $commit_q]
}
set scan_next [scan_successor $commit_q]
set sticky    [new_cell {u_regs.alarm_sticky_q$_DFF_PN0_} sg13g2_sdfrbpq_1 \
                 [list D $sticky_d Q $sticky_q CLK [pin_net $commit_q CLK] \
                       RESET_B $sticky_reset SCE $sticky_shift SCD [pin_net $scan_next SCD]]]
attach $scan_next SCD $sticky_q
puts "ECO scan: [plain [$sticky getName]] before [plain [$scan_next getName]],\
      clock [[pin_net $commit_q CLK] getName]"
puts "ECO reset: [$sticky_reset getName], shift enable: [$sticky_shift getName]"

# STATUS reads bit 8 from the sticky flop: ack_rdata_q[8] also takes
# perform && !req_write && STATUS && sticky.
set write_n  [gate eco_read_status_n sg13g2_inv_1 [list A $req_write] Y]
set read_now [gate eco_read_status sg13g2_and3_1 [list A $status_hit B $write_n C $sticky_q] X]
set read_hit [gate eco_read_status_hold sg13g2_dlygate4sd3_1 [list A $read_now] X]

# On the derivative the term is built from spares close together, and one
# delay left the shift-mode hold from req_write_q 1.5 ps short at the fast
# corner, so a second spare delay follows there.
if {[info exists ::eco_spare_flops]} {
  set read_hit [gate eco_read_status_hold2 sg13g2_dlygate4sd3_1 [list A $read_hit] X]
}
or_into_data rdata_8 [find_register {u_regs.ack_rdata_q[8]}] $read_hit

puts "ECO edits: [llength $eco_new] cells added, [llength $eco_rewired] gates rewired in place"
