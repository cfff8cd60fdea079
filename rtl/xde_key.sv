// ============================================================================
// xde_key.sv : key load, zeroization and subkey derivation
// ============================================================================

module xde_key
  import xde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         key_valid,
  input  logic [127:0] key_enc,
  input  logic [127:0] key_mac,
  input  logic         load_allow,
  input  logic         secret_clear,
  input  logic         mac_clear,

  output logic         derive_valid,
  input  logic         blk_ready,
  input  logic         done,
  input  logic [1:0]   done_kind,
  input  logic [127:0] result,

  output logic [127:0] key_enc_held,
  output logic [127:0] key_mac_held,
  output logic [127:0] key_k1,
  output logic         key_held,
  output logic         k1_ready,
  output logic         key_fall
);

  // --------------------------------------------------------------------------
  // Load and clear
  // --------------------------------------------------------------------------

  logic key_held_q;
  logic load;
  logic fall_now;
  logic clear_keys;

  assign load       = key_valid && !key_held_q && load_allow && !secret_clear && !scan_mode;
  assign fall_now   = key_held_q && !key_valid;
  assign clear_keys = fall_now || secret_clear;

  logic gclk_key;
  logic [127:0] key_enc_q;
  logic [127:0] key_mac_q;

  xde_clock_gate u_cg_key (
    .clk         (clk),
    .enable      (load || clear_keys),
    .test_enable (scan_mode),
    .gclk        (gclk_key)
  );

  // Scan forces the gate open, so anything but a load writes zero and the
  // sideband key never enters the chains.
  always_ff @(posedge gclk_key or negedge rst_n) begin
    if (!rst_n) begin
      key_enc_q <= '0;
      key_mac_q <= '0;
    end else begin
      key_enc_q <= {128{load}} & key_enc;
      key_mac_q <= {128{load}} & key_mac;
    end
  end

  // --------------------------------------------------------------------------
  // Subkey K1
  // --------------------------------------------------------------------------

  logic derive_want_q;
  logic derive_run_q;
  logic k1_ready_q;
  logic derive_done;
  logic derive_load;

  assign derive_valid = derive_want_q;
  assign derive_load  = derive_want_q && blk_ready;
  assign derive_done  = derive_run_q && done && done_kind == BLK_DERIVE && !mac_clear;

  // K1 = dbl(L): shift left by one, reduce with 0x87 when the top bit falls out.
  logic [127:0] k1_value;
  assign k1_value = {result[126:0], 1'b0} ^ {120'h0, result[127] ? 8'h87 : 8'h00};

  logic gclk_k1;
  logic [127:0] k1_q;

  xde_clock_gate u_cg_k1 (
    .clk         (clk),
    .enable      (derive_done || clear_keys),
    .test_enable (scan_mode),
    .gclk        (gclk_k1)
  );

  always_ff @(posedge gclk_k1 or negedge rst_n) begin
    if (!rst_n) k1_q <= '0;
    else        k1_q <= {128{derive_done && !clear_keys}} & k1_value;
  end

  logic key_fall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_held_q    <= 1'b0;
      derive_want_q <= 1'b0;
      derive_run_q  <= 1'b0;
      k1_ready_q    <= 1'b0;
      key_fall_q    <= 1'b0;
    end else begin
      key_fall_q <= fall_now;
      if (clear_keys) begin
        key_held_q    <= 1'b0;
        derive_want_q <= 1'b0;
        derive_run_q  <= 1'b0;
        k1_ready_q    <= 1'b0;
      end else if (load) begin
        key_held_q    <= 1'b1;
        derive_want_q <= 1'b1;
      end else if (derive_load) begin
        derive_want_q <= 1'b0;
        derive_run_q  <= 1'b1;
      end else if (derive_done) begin
        derive_run_q <= 1'b0;
        k1_ready_q   <= 1'b1;
      end else if (derive_run_q && mac_clear) begin
        // A cleared MAC run never finishes, so the derivation starts again.
        derive_run_q  <= 1'b0;
        derive_want_q <= 1'b1;
      end
    end
  end

  assign key_enc_held = key_enc_q;
  assign key_mac_held = key_mac_q;
  assign key_k1       = k1_q;
  assign key_held     = key_held_q;
  assign k1_ready     = k1_ready_q;
  assign key_fall     = key_fall_q;

endmodule
