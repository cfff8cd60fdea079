// written by hand for scripts/reset_data.py, which must report seen_q in it
// ==========================================================================
// reset_data_bad.v : flop that samples another flop's reset
// ==========================================================================

module reset_data_bad(clk, rst_a_n, rst_b_n, start, busy_q, seen_q);
  input clk;
  input rst_a_n;
  input rst_b_n;
  input start;
  output busy_q;
  output seen_q;
  wire link_rst_n;
  wire seen_next;

  // Reset of busy_q, as a buffered tree
  sg13g2_buf_1 u_rst_buf (
    .X(link_rst_n),
    .A(rst_a_n)
  );
  sg13g2_dfrbpq_1 \busy_q$_DFF_PN0_  (
    .Q(busy_q),
    .CLK(clk),
    .D(start),
    .RESET_B(link_rst_n)
  );

  // seen_q reads that reset as data, and has a reset of its own
  sg13g2_and2_1 u_seen_and (
    .X(seen_next),
    .A(start),
    .B(link_rst_n)
  );
  sg13g2_dfrbpq_1 \seen_q$_DFF_PN0_  (
    .Q(seen_q),
    .CLK(clk),
    .D(seen_next),
    .RESET_B(rst_b_n)
  );
endmodule
