# ==========================================================================
# slew_eco.tcl : buffers on routed nets still over the slew target
# ==========================================================================

# The routed repair's own extraction read a long net of the 150 MHz grade
# of release 1.6 with 1.4 kohm, where the extraction of the hand-off views
# and of sign-off gave 3.5 kohm: an inv_8 drove 624 fF over 1.2 mm of the
# tag block's column gap at 1.35 ns, which the repair took for 0.63 ns. So
# the routed wires are extracted here as for the views, with the corner
# scaling of sign-off, and each net still over the repair target gets a
# buffer halfway between its driver and the loads over the target.
set limit  $::env(SLEW_LIMIT)
set target [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set scratch $::env(RESULTS_DIR)/slew_eco
set ::slew_eco_spef_script [file join [file dirname [info script]] write_spef.tcl]
file mkdir $scratch

proc extracted {scratch} {
  set def  $scratch/routed.def
  set spef $scratch/typ.spef
  write_def $def
  exec env DEF=$def SPEF=$spef RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules \
    LEFS=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] \
    openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::slew_eco_spef_script > $scratch/extract.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in  [open $spef]
    set out [open $scratch/$corner.spef w]
    set text [read $in]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
      utl::error FLW 9444 "no capacitance unit to scale in $spef"
    }
    puts -nonewline $out $text
    close $in
    close $out
    read_spef -corner $corner $scratch/$corner.spef
  }
}

extracted $scratch
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer aimed inside a macro is legalized beside it, up to 130 um
# away, and the driver's wire to it can stay over the limit, so the nets are
# read again after each round, for up to three rounds.
foreach round {1 2 3} {

  # Nets over the target

  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    set driver NULL
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $target} {
        lappend over $iterm
      }
    }
    if {[llength $over] == 0} continue
    if {$driver eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      utl::warn FLW 9441 "net [$net getName] is over the slew target and can't take a buffer here"
      continue
    }
    lappend plans [list $net $driver $over]
  }

  # Buffers

  set added 0
  if {[llength $plans] > 0} {
    global_route -start_incremental
  }
  foreach plan $plans {
    lassign $plan net driver over
    lassign [centre $driver] dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $over {
      lassign [centre $iterm] x y
      incr sx $x
      incr sy $y
      lappend pins [get_pins [$iterm getName]]
    }
    set x [expr {($dx + $sx / [llength $over]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $over]) / 2.0 / $dbu}]
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name slew_eco -net_name slew_eco_net
    utl::info FLW 9442 [format "net %s: buffer at %.1f %.1f um for %d loads at up to %.3f ns" \
                          [$net getName] $x $y [llength $pins] $worst]
    incr added
  }
  utl::info FLW 9443 "round $round: $added routed nets over the slew target of [format %.3f $target] ns buffered"

  if {$added > 0} {
    detailed_placement
    check_placement -verbose
    source $::env(FASTROUTE_TCL)
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(REPORTS_DIR)/5_route_slew_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas
    extracted $scratch
    report_check_types -max_slew
  }
  if {$added == 0} break
}
