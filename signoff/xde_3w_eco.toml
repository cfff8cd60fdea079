# ==========================================================================
# xde_3w_eco.toml : sign-off configuration of the derivative's alarm ECO
# ==========================================================================

# The alarm change at three ways, made in metal and vias on the routed
# derivative from its spare cells, in a build folder of its own.
include = ["signoff/xde_3w_eco.limits.toml", "signoff/xde_3w_power.toml"]
design  = "designs/xde_3w_eco.json"
patience = 3

[files]
synth = "build/xde_3w_eco/synth/xde.v"
def   = "build/xde_3w_eco/final/xde_eco_final.def"
gds   = "build/xde_3w_eco/final/xde_eco.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xde_shift.sdc"]

# --------------------------------------------------------------------------
# Inserted test logic
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after the first global placement"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle_q", "u_regs.ack_toggle_q"]
modes  = ["func"]
reason = "request and acknowledge toggles of the ring register-access handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_index_q", "u_ring_node.req_write_q", "u_ring_node.req_wdata_q",
          "u_regs.ack_rdata_q", "u_regs.ack_error_q"]
modes  = ["func"]
reason = "payload loaded with its toggle and held until the acknowledge; it has no reset pin, so neither reset clears it while the other end may take it"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion at reset pins of their own domain, and at data pins only in the first stages of the synchronizers u_ring_node.u_sync_core_down, u_ring_node.u_sync_ring_up, u_regs.u_sync_core_up and u_regs.u_sync_link; release through two-flop reset synchronizers; neither reset clears a register that the other domain samples"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.req_toggle_q", "u_regs.ack_toggle_q",
          "u_ring_node.req_index_q", "u_ring_node.req_write_q", "u_ring_node.req_wdata_q",
          "u_regs.ack_rdata_q", "u_regs.ack_error_q", "u_scan_ctrl.u_mode_seen", "u_scan_ctrl.u_mode_settled", "scan_lockup_*"]
modes  = ["shift"]
reason = "in shift both clocks come from one tester waveform, chains change clock only through lockup latches, and the scan-mode flop gates the shift enable of both domains"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------

# Both revisions of the derivative come from one set of base-layer masks,
# so the ECO changes only metal and vias of the routed derivative.
[frozen]
start  = "build/xde_3w/final/xde_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the alarm revision shares every base layer, fill included, and the clock tree with the derivative's base revision, and is made from its spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# --------------------------------------------------------------------------
# Layout rule decks
# --------------------------------------------------------------------------

[decks]
extra_rules = true
