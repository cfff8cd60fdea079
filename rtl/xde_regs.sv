// ============================================================================
// xde_regs.sv : control, shadow, status and counter registers
// ============================================================================

module xde_regs
  import xde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        req_toggle,
  input  logic [7:0]  req_index,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  input  logic        key_held,
  input  logic        k1_ready,
  input  logic        clearing,
  input  logic        busy,

  input  logic        line_ok,
  input  logic        line_err,
  input  logic        tag_read,

  output logic        prefetch_en,
  output logic [26:0] data_base,
  output logic [26:0] tag_base,
  output logic [63:0] nonce,
  output logic        commit_event
);

  // --------------------------------------------------------------------------
  // Access endpoint
  // --------------------------------------------------------------------------

  logic link_seen;
  logic [3:0] link_hold_q;
  logic link_up;
  logic req_sync;
  logic req_seen_q;
  logic ack_toggle_q;
  logic [31:0] ack_rdata_q;
  logic ack_error_q;

  // This end has no reset pin. The ring reset is sampled as data, and the
  // end is cleared synchronously while it is low. link_up falls with the
  // sampled copy, two edges after the reset asserts, and a toggle move or
  // payload load that the reset causes leaves the ring node one ring cycle
  // or more after it, so no such move is taken. link_up rises four edges
  // after the copy, when the toggle cleared by the reset has arrived.
  xde_sync u_sync_link (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (link_seen)
  );

  always_ff @(posedge clk) begin
    link_hold_q <= {link_hold_q[2:0], link_seen};
  end

  assign link_up = link_seen && &link_hold_q;

  xde_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // An access reads the core reset port through a synchronizer, so it sees
  // one sampled value of it, high from the edge at which the registers
  // leave reset.
  logic core_up;

  xde_sync u_sync_core_up (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // The payload is loaded with the toggle and held until the acknowledge.
  logic access;
  logic perform;
  assign access  = link_up && req_sync != req_seen_q;
  assign perform = access && core_up;

  logic mapped;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      req_seen_q   <= 1'b0;
      ack_toggle_q <= 1'b0;
      ack_rdata_q  <= 32'h0;
      ack_error_q  <= 1'b0;
    end else if (access) begin
      req_seen_q   <= req_sync;
      ack_toggle_q <= ~ack_toggle_q;
      ack_rdata_q  <= (req_write || !mapped || !core_up) ? 32'h0 : read_value;
      ack_error_q  <= !mapped || !core_up;
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata  = ack_rdata_q;
  assign ack_error  = ack_error_q;

  logic write_ctrl;
  logic write_commit;
  logic write_data_base;
  logic write_tag_base;
  logic write_nonce_lo;
  logic write_nonce_hi;

  assign write_ctrl      = perform && req_write && req_index == REG_CTRL;
  assign write_commit    = perform && req_write && req_index == REG_COMMIT && req_wdata[0];
  assign write_data_base = perform && req_write && req_index == REG_DATA_BASE;
  assign write_tag_base  = perform && req_write && req_index == REG_TAG_BASE;
  assign write_nonce_lo  = perform && req_write && req_index == REG_NONCE_LO;
  assign write_nonce_hi  = perform && req_write && req_index == REG_NONCE_HI;

  // --------------------------------------------------------------------------
  // Control and commit
  // --------------------------------------------------------------------------

  logic prefetch_en_q;
  logic commit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_en_q <= 1'b1;
      commit_q      <= 1'b0;
    end else begin
      if (write_ctrl) begin
        prefetch_en_q <= req_wdata[0];
      end
      commit_q <= write_commit;
    end
  end

  assign prefetch_en  = prefetch_en_q;
  assign commit_event = commit_q;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  logic gclk_data_shadow;
  logic gclk_tag_shadow;
  logic gclk_nonce_lo_shadow;
  logic gclk_nonce_hi_shadow;

  xde_clock_gate u_cg_data_shadow (
    .clk (clk), .enable (write_data_base), .test_enable (scan_mode), .gclk (gclk_data_shadow)
  );
  xde_clock_gate u_cg_tag_shadow (
    .clk (clk), .enable (write_tag_base), .test_enable (scan_mode), .gclk (gclk_tag_shadow)
  );
  xde_clock_gate u_cg_nonce_lo_shadow (
    .clk (clk), .enable (write_nonce_lo), .test_enable (scan_mode), .gclk (gclk_nonce_lo_shadow)
  );
  xde_clock_gate u_cg_nonce_hi_shadow (
    .clk (clk), .enable (write_nonce_hi), .test_enable (scan_mode), .gclk (gclk_nonce_hi_shadow)
  );

  logic [26:0] data_shadow_q;
  logic [26:0] tag_shadow_q;
  logic [31:0] nonce_lo_shadow_q;
  logic [31:0] nonce_hi_shadow_q;

  // Scan opens every gate, so each register also holds on its own enable
  // and a scan_mode pulse leaves the settings as they were.
  always_ff @(posedge gclk_data_shadow or negedge rst_n) begin
    if (!rst_n)               data_shadow_q <= '0;
    else if (write_data_base) data_shadow_q <= req_wdata[26:0];
  end

  always_ff @(posedge gclk_tag_shadow or negedge rst_n) begin
    if (!rst_n)              tag_shadow_q <= '0;
    else if (write_tag_base) tag_shadow_q <= req_wdata[26:0];
  end

  always_ff @(posedge gclk_nonce_lo_shadow or negedge rst_n) begin
    if (!rst_n)              nonce_lo_shadow_q <= '0;
    else if (write_nonce_lo) nonce_lo_shadow_q <= req_wdata;
  end

  always_ff @(posedge gclk_nonce_hi_shadow or negedge rst_n) begin
    if (!rst_n)              nonce_hi_shadow_q <= '0;
    else if (write_nonce_hi) nonce_hi_shadow_q <= req_wdata;
  end

  // --------------------------------------------------------------------------
  // Active registers
  // --------------------------------------------------------------------------

  logic gclk_data_active;
  logic gclk_tag_active;
  logic gclk_nonce_lo_active;
  logic gclk_nonce_hi_active;

  xde_clock_gate u_cg_data_active (
    .clk (clk), .enable (commit_q), .test_enable (scan_mode), .gclk (gclk_data_active)
  );
  xde_clock_gate u_cg_tag_active (
    .clk (clk), .enable (commit_q), .test_enable (scan_mode), .gclk (gclk_tag_active)
  );
  xde_clock_gate u_cg_nonce_lo_active (
    .clk (clk), .enable (commit_q), .test_enable (scan_mode), .gclk (gclk_nonce_lo_active)
  );
  xde_clock_gate u_cg_nonce_hi_active (
    .clk (clk), .enable (commit_q), .test_enable (scan_mode), .gclk (gclk_nonce_hi_active)
  );

  logic [26:0] data_active_q;
  logic [26:0] tag_active_q;
  logic [31:0] nonce_lo_active_q;
  logic [31:0] nonce_hi_active_q;

  always_ff @(posedge gclk_data_active or negedge rst_n) begin
    if (!rst_n)        data_active_q <= '0;
    else if (commit_q) data_active_q <= data_shadow_q;
  end

  always_ff @(posedge gclk_tag_active or negedge rst_n) begin
    if (!rst_n)        tag_active_q <= '0;
    else if (commit_q) tag_active_q <= tag_shadow_q;
  end

  always_ff @(posedge gclk_nonce_lo_active or negedge rst_n) begin
    if (!rst_n)        nonce_lo_active_q <= '0;
    else if (commit_q) nonce_lo_active_q <= nonce_lo_shadow_q;
  end

  always_ff @(posedge gclk_nonce_hi_active or negedge rst_n) begin
    if (!rst_n)        nonce_hi_active_q <= '0;
    else if (commit_q) nonce_hi_active_q <= nonce_hi_shadow_q;
  end

  assign data_base = data_active_q;
  assign tag_base  = tag_active_q;
  assign nonce     = {nonce_hi_active_q, nonce_lo_active_q};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The events come from port handshakes, so they are registered before the
  // 32-bit increment to keep the adders off the input budget.
  logic line_ok_q;
  logic line_err_q;
  logic tag_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ok_q  <= 1'b0;
      line_err_q <= 1'b0;
      tag_read_q <= 1'b0;
    end else begin
      line_ok_q  <= line_ok;
      line_err_q <= line_err;
      tag_read_q <= tag_read;
    end
  end

  logic gclk_lines_ok;
  logic gclk_lines_err;
  logic gclk_tag_reads;

  xde_clock_gate u_cg_lines_ok (
    .clk (clk), .enable (line_ok_q), .test_enable (scan_mode), .gclk (gclk_lines_ok)
  );
  xde_clock_gate u_cg_lines_err (
    .clk (clk), .enable (line_err_q), .test_enable (scan_mode), .gclk (gclk_lines_err)
  );
  xde_clock_gate u_cg_tag_reads (
    .clk (clk), .enable (tag_read_q), .test_enable (scan_mode), .gclk (gclk_tag_reads)
  );

  logic [31:0] lines_ok_q;
  logic [31:0] lines_err_q;
  logic [31:0] tag_reads_q;

  always_ff @(posedge gclk_lines_ok or negedge rst_n) begin
    if (!rst_n) lines_ok_q <= '0;
    else        lines_ok_q <= lines_ok_q + {31'h0, line_ok_q};
  end

  always_ff @(posedge gclk_lines_err or negedge rst_n) begin
    if (!rst_n) lines_err_q <= '0;
    else        lines_err_q <= lines_err_q + {31'h0, line_err_q};
  end

  always_ff @(posedge gclk_tag_reads or negedge rst_n) begin
    if (!rst_n) tag_reads_q <= '0;
    else        tag_reads_q <= tag_reads_q + {31'h0, tag_read_q};
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  // Bit 8 of STATUS is held for the sticky alarm and reads 0 here.
  logic [31:0] status_value;
  assign status_value = {28'h0, busy, clearing, k1_ready, key_held};

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'h0;
    case (req_index)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = {31'h0, prefetch_en_q};
      REG_STATUS:    read_value = status_value;
      REG_COMMIT:    read_value = 32'h0;
      REG_DATA_BASE: read_value = {5'h0, data_shadow_q};
      REG_TAG_BASE:  read_value = {5'h0, tag_shadow_q};
      REG_NONCE_LO:  read_value = nonce_lo_shadow_q;
      REG_NONCE_HI:  read_value = nonce_hi_shadow_q;
      REG_LINES_OK:  read_value = lines_ok_q;
      REG_LINES_ERR: read_value = lines_err_q;
      REG_TAG_READS: read_value = tag_reads_q;
      default:       mapped = 1'b0;
    endcase
  end

endmodule
