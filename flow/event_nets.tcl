# ==========================================================================
# event_nets.tcl : event nets held apart for the alarm change
# ==========================================================================

# The abort and discard events are one signal in the base and two in the
# alarm revision. Held apart in synthesis and layout, each keeps gates and
# loads of its own, so the change rewires loads instead of copying cones.
# The fetch terms that the change rewrites are held for the same reason, and
# the register file's perform term, which the change's STATUS write and read
# take as it is.
set event_nets {abort_event discard_event u_fetch.kill u_fetch.abandon u_fetch.tag_word u_regs.perform}
