// ============================================================================
// xde_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module xde_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan drives the reset pins straight from the port. A kit multiplexer is
  // placed so that the reset net is never built from a glitching gate tree.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
