// written by hand for scripts/reset_data.py, which must report done_q and
// shadow_q in it
// ==========================================================================
// reset_crossing_bad.v : flops that read a flop of another reset
// ==========================================================================

module reset_crossing_bad(clk, rst_a_n, rst_b_n, start, busy_q, done_q, shadow_q);
  input clk;
  input rst_a_n;
  input rst_b_n;
  input start;
  output busy_q;
  output done_q;
  output shadow_q;
  wire busy_n;
  wire gclk;

  // busy_q is cleared by rst_a_n alone
  sg13g2_dfrbpq_1 \busy_q$_DFF_PN0_  (
    .Q(busy_q),
    .CLK(clk),
    .D(start),
    .RESET_B(rst_a_n)
  );

  // done_q reads it as data, and is cleared by rst_b_n
  sg13g2_inv_1 u_busy_inv (
    .Y(busy_n),
    .A(busy_q)
  );
  sg13g2_dfrbpq_1 \done_q$_DFF_PN0_  (
    .Q(done_q),
    .CLK(clk),
    .D(busy_n),
    .RESET_B(rst_b_n)
  );

  // shadow_q reads it through the enable of its clock gate
  sg13g2_slgcp_1 u_gate (
    .GCLK(gclk),
    .CLK(clk),
    .GATE(busy_q),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \shadow_q$_DFF_PN0_  (
    .Q(shadow_q),
    .CLK(gclk),
    .D(start),
    .RESET_B(rst_b_n)
  );
endmodule
