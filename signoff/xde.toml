# ==========================================================================
# xde.toml : sign-off configuration of the base revision
# ==========================================================================

include = ["signoff/xde.limits.toml", "signoff/xde_power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/xde/synth/xde.v"
def   = "build/xde/final/xde_final.def"
gds   = "build/xde/final/xde.gds"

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
