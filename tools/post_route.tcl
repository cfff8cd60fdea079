# ==========================================================================
# post_route.tcl : router repair on extracted parasitics
# ==========================================================================

# Nets that the detailed routes sent round the tag macros broke the
# capacitance limit of their drivers at sign-off, 10% past the estimate of
# the last repair. The router's own repair extracts, repairs the limits
# and timing of both corners, routes and extracts again. The limits keep
# 20% in hand, because the slow corner reads the extracted capacitance
# 12% higher. The step has lost the margin variables of the repairs
# before, so their values are given again.
# Sign-off times the slow corner with the kit's typical capacitance raised
# by 12%. A fill share of 0.012 has the repair add that share of wire
# capacitance on the paths near the target (and keep 0.09 ns in hand),
# which a weak gate on a long tag-compare wire had missed by 0.16 ns.
# ROUTED_SETUP_MARGIN (ns, 0.05 when unset) lets a level ask for more: on
# the 150 MHz grade the repair read a high-fanout input path 0.18 ns more
# optimistic than the sign-off's slow corner and stopped at -0.07 ns.
set setup_margin 0.05
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin 0.1 -fill_share 0.012 \
  -design_args {-cap_margin 20 -slew_margin 20} \
  -extract_args [list -ext_model_file $rules]

# Nets that the repair leaves over the slew target get a buffer on their
# extracted wire, with plain router commands.
source [file join [file dirname [info script]] .. flow slew_eco.tcl]
