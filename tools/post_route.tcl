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
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -rounds 3 -setup_margin 0.05 -hold_margin 0.1 -fill_share 0.012 \
  -design_args {-cap_margin 20 -slew_margin 20} \
  -extract_args [list -ext_model_file $rules]
