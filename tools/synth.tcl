# ==========================================================================
# synth.tcl : gatesyn synthesis of xde at the slow corner
# ==========================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set out      $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Only sg13g2_dfrbpq_1 is left as a flip-flop, so that the scan swap after
# the floorplan has exactly one pin map to follow.
set barred [concat $::env(DONT_USE_CELLS) {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_*
}]

read_liberty -dont_use $barred $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives real wire values; without it the Liberty wire
# load model is taken, which doubles the area of a block this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set sources {}
set includes {}
set defines {}
set list_dir [file dirname $::env(RTL_FILE_LIST)]
set handle [open $::env(RTL_FILE_LIST) r]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+define\+(.+)$} $line -> value]} {
    foreach part [split [string trimright $value +] +] {
      lappend defines $part
    }
    continue
  }
  if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
    foreach part [split [string trimright $dir +] +] {
      lappend includes $part
    }
    continue
  }
  if {[file exists $line]} {
    lappend sources $line
  } else {
    lappend sources [file join $list_dir $line]
  }
}
close $handle

# The resolved list serves the reference for the equivalence check.
set include_args {}
set listing [open $out/sources.f w]
foreach value $defines {
  lappend include_args -define $value
  puts $listing "+define+$value"
}
foreach dir $includes {
  lappend include_args -include $dir
  puts $listing "+incdir+$dir"
}
foreach source $sources {
  puts $listing $source
}
close $listing
read_rtl -top $::env(DESIGN_NAME) {*}$include_args {*}$sources

# The constraints take their port budgets from the sign-off command's SDC
# procedures, whose folder the constraints name.
source [file join [file dirname $::env(SYNTH_SDC)] sdc_procedures.tcl]
read_sdc -read_dir [file dirname $sdc_procedures] $::env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Cells that synthesis must keep
# --------------------------------------------------------------------------

# An always-enabled clock gate is removed unless it is held, and
# u_shift_and drives nothing until the flops become scan flops.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set scan_cells  [get_cells -hierarchical {u_scan_ctrl.u_mode_seen u_scan_ctrl.u_shift_and}]
set_dont_touch $clock_gates
set_dont_touch $scan_cells
puts "held: [llength $clock_gates] clock gates, [llength $scan_cells] scan control cells"

# The event nets of the alarm change are kept nets, each with gates and
# loads of its own. A missing net stops the run.
source [file join $::env(FLOW_DIR) event_nets.tcl]
foreach name $event_nets {
  set net [get_nets $name]
  if {[llength $net] != 1} {
    error "synth.tcl: event net $name not found"
  }
  set_dont_touch $net
}
puts "held: [llength $event_nets] event nets"

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

report_results
report_cell_usage > $out/xde_cells.rpt
report_design_area > $out/xde_area.rpt
report_checks -path_count 5 > $out/xde_paths.rpt
write_netlist $out/xde.v
