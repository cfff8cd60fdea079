// ============================================================================
// xde.sv : Bann-XDE top level
// ============================================================================

module xde
  import xde_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         refill_req_valid,
  output logic         refill_req_ready,
  input  logic [26:0]  refill_req_addr,
  output logic         refill_rsp_valid,
  input  logic         refill_rsp_ready,
  output logic [63:0]  refill_rsp_data,
  output logic         refill_rsp_last,
  output logic         refill_rsp_error,
  output logic         flash_cmd_valid,
  input  logic         flash_cmd_ready,
  output logic [26:0]  flash_cmd_addr,
  input  logic         flash_rd_valid,
  output logic         flash_rd_ready,
  input  logic [31:0]  flash_rd_data,
  input  logic         key_valid,
  input  logic [127:0] key_enc,
  input  logic [127:0] key_mac,
  input  logic         alarm,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  xde_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  xde_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Scan control
  // --------------------------------------------------------------------------

  logic secret_clear;

  xde_scan_ctrl u_scan_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .secret_clear (secret_clear)
  );

  // The chains are stitched by the flow, which rewires these outputs.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Abort and discard
  // --------------------------------------------------------------------------

  logic commit_event;
  logic key_fall;
  logic discard_event;
  logic abort_event;
  logic mac_clear;

  assign discard_event = commit_event | key_fall | secret_clear;
  assign abort_event   = discard_event;
  assign mac_clear     = abort_event;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  logic         prefetch_en;
  logic [26:0]  data_base;
  logic [26:0]  tag_base;
  logic [63:0]  nonce;

  logic         req_toggle;
  logic [7:0]   req_index;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         ack_error;

  logic [127:0] key_enc_held;
  logic [127:0] key_mac_held;
  logic [127:0] key_k1;
  logic         key_held;
  logic         k1_ready;
  logic         derive_valid;

  logic         sweeping;
  logic         draining;
  logic         busy;
  logic         tag_read;
  logic         line_ok;
  logic         line_err;

  logic         head_valid;
  logic         head_assigned;
  logic         head_fail;
  logic [SEQ_W-1:0] head_seq;
  logic         rsp_done;

  logic         lookup_valid;
  logic         lookup_ready;
  logic [26:0]  lookup_line;
  logic         result_valid;
  logic [1:0]   result_kind;
  logic [63:0]  result_tag;
  logic         fill_active;
  logic         fill_word_valid;
  logic [2:0]   fill_word_index;
  logic [31:0]  fill_word_data;

  logic         job_valid;
  logic         job_ready;
  logic [26:0]  job_line;
  logic         ks_valid;
  logic [255:0] ks_data;
  logic         ks_pop;

  logic         line_blk_valid;
  logic [1:0]   line_blk_kind;
  logic [127:0] line_blk_data;
  logic         blk_valid;
  logic         blk_ready;
  logic [1:0]   blk_kind;
  logic [127:0] blk_data;
  logic         mac_done;
  logic [1:0]   mac_done_kind;
  logic [127:0] mac_result;
  logic [63:0]  expected_tag;
  logic         tag_match;

  logic         word_valid;
  logic [2:0]   word_index;
  logic [31:0]  word_data;
  logic [SEQ_W-1:0] word_seq;
  logic         line_alloc;
  logic [1:0]   alloc_slot;
  logic         verdict_valid;
  logic [SEQ_W-1:0] verdict_seq;
  logic         verdict_match;

  // --------------------------------------------------------------------------
  // Ring node and registers
  // --------------------------------------------------------------------------

  xde_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_rst_n     (ring_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_index      (req_index),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  xde_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .ring_rst_n   (ring_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_mode    (scan_mode),
    .req_toggle   (req_toggle),
    .req_index    (req_index),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .key_held     (key_held),
    .k1_ready     (k1_ready),
    .clearing     (sweeping || draining),
    .busy         (busy),
    .line_ok      (line_ok),
    .line_err     (line_err),
    .tag_read     (tag_read),
    .prefetch_en  (prefetch_en),
    .data_base    (data_base),
    .tag_base     (tag_base),
    .nonce        (nonce),
    .commit_event (commit_event)
  );

  // --------------------------------------------------------------------------
  // Key
  // --------------------------------------------------------------------------

  xde_key u_key (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .key_valid    (key_valid),
    .key_enc      (key_enc),
    .key_mac      (key_mac),
    .load_allow   (!sweeping),
    .secret_clear (secret_clear),
    .mac_clear    (mac_clear),
    .derive_valid (derive_valid),
    .blk_ready    (blk_ready),
    .done         (mac_done),
    .done_kind    (mac_done_kind),
    .result       (mac_result),
    .key_enc_held (key_enc_held),
    .key_mac_held (key_mac_held),
    .key_k1       (key_k1),
    .key_held     (key_held),
    .k1_ready     (k1_ready),
    .key_fall     (key_fall)
  );

  // --------------------------------------------------------------------------
  // Fetch sequencer and tag cache
  // --------------------------------------------------------------------------

  xde_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_mode        (scan_mode),
    .prefetch_en      (prefetch_en),
    .data_base        (data_base),
    .tag_base         (tag_base),
    .nonce            (nonce),
    .discard_event    (discard_event),
    .abort_event      (abort_event),
    .alarm            (alarm),
    .sweeping         (sweeping),
    .key_held         (key_held),
    .k1_ready         (k1_ready),
    .derive_valid     (derive_valid),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_addr  (refill_req_addr),
    .head_valid       (head_valid),
    .head_assigned    (head_assigned),
    .head_fail        (head_fail),
    .head_seq         (head_seq),
    .rsp_done         (rsp_done),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_line      (lookup_line),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_tag       (result_tag),
    .fill_active      (fill_active),
    .fill_word_valid  (fill_word_valid),
    .fill_word_index  (fill_word_index),
    .fill_word_data   (fill_word_data),
    .flash_cmd_valid  (flash_cmd_valid),
    .flash_cmd_ready  (flash_cmd_ready),
    .flash_cmd_addr   (flash_cmd_addr),
    .flash_rd_valid   (flash_rd_valid),
    .flash_rd_ready   (flash_rd_ready),
    .flash_rd_data    (flash_rd_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_line         (job_line),
    .ks_valid         (ks_valid),
    .ks_pop           (ks_pop),
    .blk_valid        (line_blk_valid),
    .blk_ready        (blk_ready),
    .blk_kind         (line_blk_kind),
    .blk_data         (line_blk_data),
    .done             (mac_done),
    .done_kind        (mac_done_kind),
    .expected_tag     (expected_tag),
    .tag_match        (tag_match),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_seq         (word_seq),
    .line_alloc       (line_alloc),
    .alloc_slot       (alloc_slot),
    .verdict_valid    (verdict_valid),
    .verdict_seq      (verdict_seq),
    .verdict_match    (verdict_match),
    .busy             (busy),
    .draining         (draining),
    .tag_read         (tag_read)
  );

  xde_tag_cache u_tag_cache (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .sweep_start     (commit_event),
    .fill_cancel     (discard_event),
    .sweeping        (sweeping),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_line     (lookup_line),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_tag      (result_tag),
    .fill_word_valid (fill_word_valid),
    .fill_word_index (fill_word_index),
    .fill_word_data  (fill_word_data),
    .fill_active     (fill_active)
  );

  // --------------------------------------------------------------------------
  // Crypto units
  // --------------------------------------------------------------------------

  // The subkey derivation has the MAC to itself.
  assign blk_valid = derive_valid | line_blk_valid;
  assign blk_kind  = derive_valid ? BLK_DERIVE : line_blk_kind;
  assign blk_data  = derive_valid ? 128'h0 : line_blk_data;

  xde_mac u_mac (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_mode    (scan_mode),
    .clear        (mac_clear),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_kind     (blk_kind),
    .blk_data     (blk_data),
    .key_mac      (key_mac_held),
    .key_k1       (key_k1),
    .done         (mac_done),
    .done_kind    (mac_done_kind),
    .result       (mac_result),
    .expected_tag (expected_tag),
    .tag_match    (tag_match)
  );

  xde_ctr u_ctr (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_mode (scan_mode),
    .flush     (discard_event),
    .key_enc   (key_enc_held),
    .nonce     (nonce),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_line  (job_line),
    .ks_valid  (ks_valid),
    .ks_data   (ks_data),
    .ks_pop    (ks_pop)
  );

  // --------------------------------------------------------------------------
  // Plaintext buffer and response
  // --------------------------------------------------------------------------

  xde_pt_buffer u_pt_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_mode        (scan_mode),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_seq         (word_seq),
    .ks_data          (ks_data),
    .line_alloc       (line_alloc),
    .alloc_slot       (alloc_slot),
    .verdict_valid    (verdict_valid),
    .verdict_seq      (verdict_seq),
    .verdict_match    (verdict_match),
    .key_ok           (key_held && k1_ready),
    .abort_event      (abort_event),
    .head_valid       (head_valid),
    .head_assigned    (head_assigned),
    .head_fail        (head_fail),
    .head_seq         (head_seq),
    .rsp_done         (rsp_done),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data  (refill_rsp_data),
    .refill_rsp_last  (refill_rsp_last),
    .refill_rsp_error (refill_rsp_error),
    .line_ok          (line_ok),
    .line_err         (line_err)
  );

endmodule
