# ==========================================================================
# xde_crossings.tcl : bounds between core_clk and ring_clk
# ==========================================================================

# One core period bounds every crossing in both directions. The receiving
# side takes the payload two of its cycles after the first stage samples
# the toggle, so a payload that settles within one cycle is stable then.
set crossing_bound $core_period

# --------------------------------------------------------------------------
# Synchronizer inputs
# --------------------------------------------------------------------------

set sync_inputs [get_pins -hierarchical {*u_sync_*meta_q*/D}]

# The request and acknowledge toggles enter the first stage of a two-flop
# synchronizer, so their delay is bounded instead of timed to the edge.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs

# --------------------------------------------------------------------------
# Request payload, ring to core
# --------------------------------------------------------------------------

set request_payload [get_cells -hierarchical {*u_ring_node*req_index_q[*]*
                                              *u_ring_node*req_write_q*
                                              *u_ring_node*req_wdata_q[*]*}]

# The register index, write flag and write data are held from before the
# request toggle until the acknowledge, and are read only under it.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]

# --------------------------------------------------------------------------
# Acknowledge payload, core to ring
# --------------------------------------------------------------------------

set acknowledge_payload [get_cells -hierarchical {*u_regs*ack_rdata_q[*]*
                                                  *u_regs*ack_error_q*}]

# The read data and error flag are loaded with the acknowledge toggle and
# held until the next request, and are read only under it.
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_payload -to [get_clocks ring_clk]

# --------------------------------------------------------------------------
# Scan lockups
# --------------------------------------------------------------------------

# The latches exist only once the chains are stitched, and the flow reads
# these constraints again after the clock tree, when they do.
set lockup_outputs [get_pins -quiet {scan_lockup_*/Q}]

if {[llength $lockup_outputs] > 0} {
    # Chain 7 runs core_clk, ring_clk, core_clk through two lockup latches.
    # Their outputs carry scan data, which functional operation never
    # selects, so they are bounded like the other crossings.
    set_max_delay $crossing_bound -ignore_clock_latency -through $lockup_outputs
    # Shift gives this path half a cycle of hold through the latch, and the
    # functional clocks give it no hold relation at all.
    set_false_path -hold -through $lockup_outputs
}
