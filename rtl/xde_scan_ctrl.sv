// ============================================================================
// xde_scan_ctrl.sv : scan mode watch, secret clear and shift enable
// ============================================================================

module xde_scan_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  output logic secret_clear
);

  logic mode_seen;

  // Kept out of the chains so that a change of scan_mode is always seen.
  sg13g2_dfrbpq_1 u_mode_seen (
    .CLK     (clk),
    .D       (scan_mode),
    .RESET_B (rst_n),
    .Q       (mode_seen)
  );

  assign secret_clear = scan_mode ^ mode_seen;

  // Shift enable of every scan flop, connected by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic scan_shift_en;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) sg13g2_and3_1 u_shift_and (
    .A (scan_en),
    .B (scan_mode),
    .C (mode_seen),
    .X (scan_shift_en)
  );

endmodule
