// ============================================================================
// xde_pt_buffer.sv : plaintext banks, line verdicts and refill response
// ============================================================================

module xde_pt_buffer
  import xde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               word_valid,
  input  logic [2:0]         word_index,
  input  logic [31:0]        word_data,
  input  logic [SEQ_W-1:0]   word_seq,
  input  logic [255:0]       ks_data,

  input  logic               line_alloc,
  input  logic [1:0]         alloc_slot,
  input  logic               verdict_valid,
  input  logic [SEQ_W-1:0]   verdict_seq,
  input  logic               verdict_match,
  input  logic               key_ok,
  input  logic               abort_event,

  input  logic               head_valid,
  input  logic               head_assigned,
  input  logic               head_fail,
  input  logic [SEQ_W-1:0]   head_seq,
  output logic               rsp_done,

  output logic               refill_rsp_valid,
  input  logic               refill_rsp_ready,
  output logic [63:0]        refill_rsp_data,
  output logic               refill_rsp_last,
  output logic               refill_rsp_error,

  output logic               line_ok,
  output logic               line_err
);

  // --------------------------------------------------------------------------
  // Plaintext beats
  // --------------------------------------------------------------------------

  logic [31:0] ks_word;
  logic [31:0] pt_word;

  logic [31:0] ks_selected;

  always_comb begin
    case (word_index)
      3'd0:    ks_selected = ks_data[255:224];
      3'd1:    ks_selected = ks_data[223:192];
      3'd2:    ks_selected = ks_data[191:160];
      3'd3:    ks_selected = ks_data[159:128];
      3'd4:    ks_selected = ks_data[127:96];
      3'd5:    ks_selected = ks_data[95:64];
      3'd6:    ks_selected = ks_data[63:32];
      default: ks_selected = ks_data[31:0];
    endcase
  end

  assign ks_word = byte_swap(ks_selected);
  assign pt_word = word_data ^ ks_word;

  logic gclk_pt_low;
  logic gclk_wr_data;
  logic [31:0] pt_low_q;
  logic [63:0] wr_data_q;

  xde_clock_gate u_cg_pt_low (
    .clk         (clk),
    .enable      (word_valid && !word_index[0]),
    .test_enable (scan_mode),
    .gclk        (gclk_pt_low)
  );

  xde_clock_gate u_cg_wr_data (
    .clk         (clk),
    .enable      (word_valid && word_index[0]),
    .test_enable (scan_mode),
    .gclk        (gclk_wr_data)
  );

  always_ff @(posedge gclk_pt_low or negedge rst_n) begin
    if (!rst_n) pt_low_q <= 32'h0;
    else        pt_low_q <= pt_word;
  end

  always_ff @(posedge gclk_wr_data or negedge rst_n) begin
    if (!rst_n) wr_data_q <= 64'h0;
    else        wr_data_q <= {pt_word, pt_low_q};
  end

  logic wr_valid_q;
  logic wr_bank_q;
  logic [5:0] wr_addr_q;
  logic [1:0] wr_slot_q;
  logic wr_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_bank_q  <= 1'b0;
      wr_addr_q  <= 6'h0;
      wr_slot_q  <= 2'd0;
      wr_last_q  <= 1'b0;
    end else begin
      wr_valid_q <= word_valid && word_index[0];
      if (word_valid && word_index[0]) begin
        wr_bank_q <= word_seq[0];
        wr_addr_q <= {word_seq[4:1], word_index[2:1]};
        wr_slot_q <= word_seq[1:0];
        wr_last_q <= word_index == 3'd7;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line records
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] written_q;
  logic [SLOTS-1:0] judged_q;
  logic [SLOTS-1:0] pass_q;
  logic [SLOTS-1:0] error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
      judged_q  <= '0;
      pass_q    <= '0;
      error_q   <= '0;
    end else begin
      if (line_alloc) begin
        written_q[alloc_slot] <= 1'b0;
        judged_q[alloc_slot]  <= 1'b0;
        pass_q[alloc_slot]    <= 1'b0;
        error_q[alloc_slot]   <= 1'b0;
      end
      if (wr_valid_q && wr_last_q) begin
        written_q[wr_slot_q] <= 1'b1;
      end
      if (verdict_valid) begin
        judged_q[verdict_seq[1:0]] <= 1'b1;
        pass_q[verdict_seq[1:0]]   <= verdict_match && key_ok;
      end
      if (abort_event) begin
        error_q <= '1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic rd_req;
  logic rd_bank;
  logic [5:0] rd_addr;
  logic [1:0] rd_grant;
  logic [63:0] cap_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;
    logic read;
    logic [63:0] rdata;
    logic read_q;
    logic [63:0] cap_q;

    // The plaintext write goes first and the beat read waits one cycle.
    assign write = wr_valid_q && wr_bank_q == 1'(b);
    assign read  = rd_req && rd_bank == 1'(b) && !write;

    xde_sram_64x64 u_sram (
      .clk    (clk),
      .enable (write || read),
      .write  (write),
      .addr   (write ? wr_addr_q : rd_addr),
      .wdata  (wr_data_q),
      .rdata  (rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= 1'b0;
        cap_q  <= 64'h0;
      end else begin
        read_q <= read;
        if (read_q) begin
          cap_q <= rdata;
        end
      end
    end

    assign rd_grant[b] = read;
    assign cap_data[b] = cap_q;

    a_one_access: assert property (
      @(posedge clk) disable iff (!rst_n) !(write && read)
    );
  end

  // --------------------------------------------------------------------------
  // Beat reads
  // --------------------------------------------------------------------------

  logic lb_active_q;
  logic [SEQ_W-1:0] lb_seq_q;
  logic [2:0] rd_issue_q;
  logic [2:0] lb_got_q;
  logic pipe1_valid_q;
  logic [1:0] pipe1_beat_q;
  logic pipe2_valid_q;
  logic [1:0] pipe2_beat_q;
  logic [63:0] lb_q [4];

  logic [1:0] slot;
  logic head_line_ready;
  logic lb_for_head;
  logic lb_start;
  logic lb_ready;

  assign slot            = head_seq[1:0];
  assign head_line_ready = head_valid && head_assigned && !head_fail && written_q[slot] && !error_q[slot];
  assign lb_for_head     = lb_active_q && lb_seq_q == head_seq;
  assign lb_start        = head_line_ready && !lb_for_head && !pipe1_valid_q && !pipe2_valid_q;
  assign lb_ready        = lb_for_head && lb_got_q == 3'd4;

  assign rd_req  = lb_active_q && rd_issue_q != 3'd4 && !lb_start;
  assign rd_bank = lb_seq_q[0];
  assign rd_addr = {lb_seq_q[4:1], rd_issue_q[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_active_q   <= 1'b0;
      lb_seq_q      <= '0;
      rd_issue_q    <= 3'd0;
      lb_got_q      <= 3'd0;
      pipe1_valid_q <= 1'b0;
      pipe1_beat_q  <= 2'd0;
      pipe2_valid_q <= 1'b0;
      pipe2_beat_q  <= 2'd0;
    end else begin
      pipe1_valid_q <= |rd_grant;
      pipe1_beat_q  <= rd_issue_q[1:0];
      pipe2_valid_q <= pipe1_valid_q;
      pipe2_beat_q  <= pipe1_beat_q;
      if (abort_event) begin
        lb_active_q <= 1'b0;
      end else if (lb_start) begin
        lb_active_q <= 1'b1;
        lb_seq_q    <= head_seq;
        rd_issue_q  <= 3'd0;
        lb_got_q    <= 3'd0;
      end else begin
        if (|rd_grant) begin
          rd_issue_q <= rd_issue_q + 3'd1;
        end
        if (pipe2_valid_q) begin
          lb_got_q <= lb_got_q + 3'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_beat
    logic gclk_beat;

    xde_clock_gate u_cg_beat (
      .clk         (clk),
      .enable      (pipe2_valid_q && pipe2_beat_q == 2'(k)),
      .test_enable (scan_mode),
      .gclk        (gclk_beat)
    );

    logic [63:0] beat_q;

    always_ff @(posedge gclk_beat or negedge rst_n) begin
      if (!rst_n) beat_q <= 64'h0;
      else        beat_q <= cap_data[rd_bank];
    end

    assign lb_q[k] = beat_q;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  logic rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic rsp_last_q;
  logic rsp_error_q;
  logic [1:0] rsp_beat_q;

  logic take;
  logic fail_now;
  logic verdict_here;
  logic judged;
  logic pass;
  logic start_error;
  logic start_line;

  assign take         = rsp_valid_q && refill_rsp_ready;
  assign fail_now     = head_fail || abort_event;
  assign verdict_here = verdict_valid && verdict_seq == head_seq;
  assign judged       = verdict_here || judged_q[slot];
  assign pass         = (verdict_here ? verdict_match && key_ok : pass_q[slot]) && !error_q[slot];

  assign start_error = head_valid && (fail_now || (head_assigned && (error_q[slot] || (judged && !pass))));
  assign start_line  = head_valid && !fail_now && head_assigned && judged && pass && lb_ready;

  logic rsp_valid_d;
  logic [63:0] rsp_data_d;
  logic rsp_last_d;
  logic rsp_error_d;
  logic [1:0] rsp_beat_d;

  always_comb begin
    rsp_valid_d = rsp_valid_q;
    rsp_data_d  = rsp_data_q;
    rsp_last_d  = rsp_last_q;
    rsp_error_d = rsp_error_q;
    rsp_beat_d  = rsp_beat_q;
    rsp_done    = 1'b0;
    if (rsp_valid_q) begin
      if (take) begin
        if (rsp_last_q) begin
          rsp_done    = 1'b1;
          rsp_valid_d = 1'b0;
          rsp_data_d  = 64'h0;
          rsp_last_d  = 1'b0;
          rsp_error_d = 1'b0;
        end else if (fail_now) begin
          rsp_data_d  = 64'h0;
          rsp_last_d  = 1'b1;
          rsp_error_d = 1'b1;
        end else begin
          rsp_beat_d = rsp_beat_q + 2'd1;
          rsp_data_d = lb_q[rsp_beat_q + 2'd1];
          rsp_last_d = rsp_beat_q == 2'd2;
        end
      end
    end else if (start_error) begin
      rsp_valid_d = 1'b1;
      rsp_data_d  = 64'h0;
      rsp_last_d  = 1'b1;
      rsp_error_d = 1'b1;
    end else if (start_line) begin
      rsp_valid_d = 1'b1;
      rsp_data_d  = lb_q[0];
      rsp_last_d  = 1'b0;
      rsp_error_d = 1'b0;
      rsp_beat_d  = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q  <= 64'h0;
      rsp_last_q  <= 1'b0;
      rsp_error_q <= 1'b0;
      rsp_beat_q  <= 2'd0;
    end else begin
      rsp_valid_q <= rsp_valid_d;
      rsp_data_q  <= rsp_data_d;
      rsp_last_q  <= rsp_last_d;
      rsp_error_q <= rsp_error_d;
      rsp_beat_q  <= rsp_beat_d;
    end
  end

  assign refill_rsp_valid = rsp_valid_q;
  assign refill_rsp_data  = rsp_data_q;
  assign refill_rsp_last  = rsp_last_q;
  assign refill_rsp_error = rsp_error_q;

  assign line_ok  = take && rsp_last_q && !rsp_error_q;
  assign line_err = take && rsp_error_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the synchronized reset can read high until the first
  // clock edge, so the check waits until that reset has been seen low.
  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n) reset_seen <= 1'b1;

  a_rsp_data_zero: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (!refill_rsp_valid || refill_rsp_error) |-> refill_rsp_data == 64'h0
  );
`endif

endmodule
