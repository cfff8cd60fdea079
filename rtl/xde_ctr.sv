// ==========================================================================
// xde_ctr.sv : CTR keystream engine with a two-line buffer
// ==========================================================================

module xde_ctr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         flush,
  input  logic [127:0] key_enc,
  input  logic [63:0]  nonce,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [26:0]  job_line,
  output logic         ks_valid,
  output logic [255:0] ks_data,
  input  logic         ks_pop
);

  // Entries
  logic [1:0]          entry_valid;
  logic [1:0]          entry_complete;
  logic [1:0][26:0]    entry_line;
  logic [1:0][127:0]   entry_first;
  logic [1:0][127:0]   entry_second;
  logic                head;
  logic                push;
  logic                push_slot;
  logic                pop;

  // Engine
  logic                running;
  logic                work_slot;
  logic                work_block;
  logic [3:0]          round_count;
  logic                cancel;
  logic                start;
  logic                load;
  logic                select_round;
  logic                select_hold;
  logic                block_end;
  logic                block_last;
  logic                round_busy;
  logic                gclk_round;
  logic [127:0]        counter_block;
  logic [127:0]        state;
  logic [127:0]        state_next;
  logic [127:0]        round_out;
  logic [127:0]        round_key;
  logic [127:0]        round_key_next;
  logic [7:0]          rcon;
  logic [127:0]        step_in;
  logic [127:0]        step_out;

  // --------------------------------------------------------------------------
  // Entry queue
  // --------------------------------------------------------------------------

  assign job_ready = ~(entry_valid[0] & entry_valid[1]) & ~flush;
  assign push      = job_valid & job_ready;
  assign push_slot = entry_valid[head] ? ~head : head;
  assign pop       = ks_pop & entry_valid[head] & ~flush;
  assign ks_valid  = entry_valid[head] & entry_complete[head];
  assign ks_data   = {entry_first[head], entry_second[head]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (flush) begin
      head <= 1'b0;
    end else if (pop) begin
      head <= ~head;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic popped;
    logic pushed;
    logic finished;

    assign popped   = pop & (head == slot);
    assign pushed   = push & (push_slot == slot);
    assign finished = block_end & (work_slot == slot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[slot]    <= 1'b0;
        entry_complete[slot] <= 1'b0;
      end else if (flush | popped) begin
        entry_valid[slot]    <= 1'b0;
        entry_complete[slot] <= 1'b0;
      end else if (pushed) begin
        entry_valid[slot]    <= 1'b1;
        entry_complete[slot] <= 1'b0;
      end else if (finished & work_block) begin
        entry_complete[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_line[slot] <= 27'd0;
      end else if (flush) begin
        entry_line[slot] <= 27'd0;
      end else if (pushed) begin
        entry_line[slot] <= job_line;
      end
    end

    // Each half of an entry is clocked only in its last round and on a
    // flush. The gates take the register terms of that condition; the pop
    // that cancels a run comes from flash_rd_valid and stays in the select.
    logic gclk_first;
    logic gclk_second;

    xde_clock_gate u_cg_first (
      .clk         (clk),
      .enable      (flush | (block_last & (work_slot == slot) & ~work_block)),
      .test_enable (scan_mode),
      .gclk        (gclk_first)
    );

    xde_clock_gate u_cg_second (
      .clk         (clk),
      .enable      (flush | (block_last & (work_slot == slot) & work_block)),
      .test_enable (scan_mode),
      .gclk        (gclk_second)
    );

    // Keystream is taken from the last round output rather than from the
    // state register, which saves a cycle before ks_valid.
    always_ff @(posedge gclk_first or negedge rst_n) begin
      if (!rst_n) begin
        entry_first[slot] <= 128'd0;
      end else if (flush) begin
        entry_first[slot] <= 128'd0;
      end else if (finished & ~work_block) begin
        entry_first[slot] <= round_out;
      end
    end

    always_ff @(posedge gclk_second or negedge rst_n) begin
      if (!rst_n) begin
        entry_second[slot] <= 128'd0;
      end else if (flush) begin
        entry_second[slot] <= 128'd0;
      end else if (finished & work_block) begin
        entry_second[slot] <= round_out;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine control
  // --------------------------------------------------------------------------

  // A pop of the entry in work cancels its run. The same pop also holds off
  // a start on that entry in the cycle it leaves.
  assign cancel       = pop & (head == work_slot) & ~entry_complete[head];
  assign start        = ~running & entry_valid[work_slot] & ~entry_complete[work_slot] & ~cancel & ~flush;
  assign load         = start | (running & (round_count == 4'd0) & ~cancel & ~flush);
  assign select_round = running & (round_count != 4'd0) & ~cancel & ~flush;
  assign select_hold  = ~load & ~select_round & ~flush;
  assign block_end    = select_round & (round_count == 4'd10);
  assign block_last   = running & (round_count == 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      work_block  <= 1'b0;
      round_count <= 4'd0;
    end else if (flush | cancel) begin
      running     <= 1'b0;
      work_block  <= 1'b0;
      round_count <= 4'd0;
    end else if (load) begin
      running     <= 1'b1;
      round_count <= 4'd1;
    end else if (block_end) begin
      running     <= ~work_block;
      work_block  <= ~work_block;
      round_count <= 4'd0;
    end else if (select_round) begin
      round_count <= round_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_slot <= 1'b0;
    end else if (flush) begin
      work_slot <= 1'b0;
    end else if (cancel | (block_end & work_block)) begin
      work_slot <= ~work_slot;
    end
  end

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------

  assign counter_block = {nonce, 5'd0, entry_line[work_slot], 31'd0, work_block};

  xde_aes_round u_round (
    .state_in    (state),
    .round_key   (round_key),
    .final_round (round_count == 4'd10),
    .state_out   (round_out)
  );

  assign state_next = ({128{select_round}} & round_out)
                    | ({128{load}}         & (counter_block ^ key_enc))
                    | ({128{select_hold}}  & state);

  // State and key registers change only in a run, at its start and on a
  // flush. The gate drops the cancel term of the start, which comes from
  // the pop, so it opens in a few cycles in which both registers hold.
  assign round_busy = running | flush | (entry_valid[work_slot] & ~entry_complete[work_slot]);

  xde_clock_gate u_cg_round (
    .clk         (clk),
    .enable      (round_busy),
    .test_enable (scan_mode),
    .gclk        (gclk_round)
  );

  always_ff @(posedge gclk_round or negedge rst_n) begin
    if (!rst_n) begin
      state <= 128'd0;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Key schedule
  // --------------------------------------------------------------------------

  // The key register holds the key of the round in progress and the step
  // makes the next one, so rcon is that of round_count + 1.
  always_comb begin
    case (round_count)
      4'd0:    rcon = 8'h01;
      4'd1:    rcon = 8'h02;
      4'd2:    rcon = 8'h04;
      4'd3:    rcon = 8'h08;
      4'd4:    rcon = 8'h10;
      4'd5:    rcon = 8'h20;
      4'd6:    rcon = 8'h40;
      4'd7:    rcon = 8'h80;
      4'd8:    rcon = 8'h1b;
      4'd9:    rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  assign step_in = (round_count == 4'd0) ? key_enc : round_key;

  xde_key_step u_key_step (
    .key_in  (step_in),
    .rcon    (rcon),
    .key_out (step_out)
  );

  assign round_key_next = ({128{select_round | load}} & step_out)
                        | ({128{select_hold}}         & round_key);

  always_ff @(posedge gclk_round or negedge rst_n) begin
    if (!rst_n) begin
      round_key <= 128'd0;
    end else begin
      round_key <= round_key_next;
    end
  end

endmodule
