rtl/xde_pkg.sv
rtl/xde_sbox.sv
rtl/xde_key_step.sv
rtl/xde_aes_round.sv
rtl/xde_mac.sv
rtl/xde_ctr.sv
rtl/xde_sync.sv
rtl/xde_reset_sync.sv
rtl/xde_clock_gate.sv
rtl/xde_scan_ctrl.sv
rtl/xde_sram_256x64.sv
rtl/xde_sram_64x64.sv
rtl/xde_regs.sv
rtl/xde_ring_node.sv
rtl/xde_key.sv
rtl/xde_tag_cache.sv
rtl/xde_fetch.sv
rtl/xde_pt_buffer.sv
rtl/xde.sv
