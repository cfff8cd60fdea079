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
  logic mode_settled;

  // Both flops stay out of the chains so that a change of scan_mode is
  // always seen. The port feeds only the first, so the clear that fans out
  // to every secret register starts from a register.
  sg13g2_dfrbpq_1 u_mode_seen (
    .CLK     (clk),
    .D       (scan_mode),
    .RESET_B (rst_n),
    .Q       (mode_seen)
  );

  sg13g2_dfrbpq_1 u_mode_settled (
    .CLK     (clk),
    .D       (mode_seen),
    .RESET_B (rst_n),
    .Q       (mode_settled)
  );

  assign secret_clear = mode_seen ^ mode_settled;

  // Shift enable of every scan flop, connected by the flow. Shifting starts
  // only after the clear has acted, two edges after scan_mode rises.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic scan_shift_en;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) sg13g2_and4_1 u_shift_and (
    .A (scan_en),
    .B (scan_mode),
    .C (mode_seen),
    .D (mode_settled),
    .X (scan_shift_en)
  );

endmodule
