// ============================================================================
// xde_fetch.sv : request intake, flash commands and word routing
// ============================================================================

module xde_fetch
  import xde_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               prefetch_en,
  input  logic [26:0]        data_base,
  input  logic [26:0]        tag_base,
  input  logic [63:0]        nonce,

  input  logic               discard_event,
  input  logic               abort_event,
  input  logic               alarm,
  input  logic               sweeping,

  input  logic               key_held,
  input  logic               k1_ready,
  input  logic               derive_valid,

  input  logic               refill_req_valid,
  output logic               refill_req_ready,
  input  logic [26:0]        refill_req_addr,

  output logic               head_valid,
  output logic               head_assigned,
  output logic               head_fail,
  output logic [SEQ_W-1:0]   head_seq,
  input  logic               rsp_done,

  output logic               lookup_valid,
  input  logic               lookup_ready,
  output logic [26:0]        lookup_line,
  input  logic               result_valid,
  input  logic [1:0]         result_kind,
  input  logic [63:0]        result_tag,
  input  logic               fill_active,
  output logic               fill_word_valid,
  output logic [2:0]         fill_word_index,
  output logic [31:0]        fill_word_data,

  output logic               flash_cmd_valid,
  input  logic               flash_cmd_ready,
  output logic [26:0]        flash_cmd_addr,
  input  logic               flash_rd_valid,
  output logic               flash_rd_ready,
  input  logic [31:0]        flash_rd_data,

  output logic               job_valid,
  input  logic               job_ready,
  output logic [26:0]        job_line,
  input  logic               ks_valid,
  output logic               ks_pop,

  output logic               blk_valid,
  input  logic               blk_ready,
  output logic [1:0]         blk_kind,
  output logic [127:0]       blk_data,
  input  logic               done,
  input  logic [1:0]         done_kind,
  output logic [63:0]        expected_tag,
  input  logic               tag_match,

  output logic               word_valid,
  output logic [2:0]         word_index,
  output logic [31:0]        word_data,
  output logic [SEQ_W-1:0]   word_seq,
  output logic               line_alloc,
  output logic [1:0]         alloc_slot,
  output logic               verdict_valid,
  output logic [SEQ_W-1:0]   verdict_seq,
  output logic               verdict_match,

  output logic               busy,
  output logic               draining,
  output logic               tag_read
);

  typedef enum logic [2:0] {
    J_IDLE,
    J_LOOKUP,
    J_WAIT,
    J_RETRY,
    J_TAG,
    J_TAG_WAIT,
    J_DATA,
    J_DATA_WAIT
  } job_t;

  logic kill;
  assign kill = abort_event || discard_event;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Requests, oldest at rq_head_q
  logic [1:0]       rq_valid_q;
  logic [1:0]       rq_assigned_q;
  logic [1:0]       rq_fail_q;
  logic [26:0]      rq_line_q [2];
  logic [SEQ_W-1:0] rq_seq_q [2];
  logic             rq_head_q;

  // Line job
  job_t             job_state_q;
  logic [26:0]      job_line_q;
  logic             job_demand_q;
  logic             job_req_q;
  logic             job_abandon_q;
  logic             job_fill_q;

  // Prefetch
  logic             pf_want_q;
  logic [26:0]      pf_next_q;
  logic             pf_held_q;
  logic [26:0]      pf_line_q;
  logic [SEQ_W-1:0] pf_seq_q;

  // Command register
  logic             cmd_valid_q;
  logic             cmd_data_q;
  logic             cmd_discard_q;
  logic [26:0]      cmd_addr_q;
  logic [26:0]      next_cmd_q;
  logic [26:0]      data_addr_q;

  // Commands in flight, oldest at cq_head_q
  logic [CMD_DEPTH-1:0] cq_data_q;
  logic [CMD_DEPTH-1:0] cq_discard_q;
  logic [1:0]       cq_head_q;
  logic [2:0]       cq_count_q;
  logic [2:0]       word_count_q;

  // Data lines in burst order, oldest at lq_head_q
  logic [1:0]       lq_valid_q;
  logic [26:0]      lq_line_q [2];
  logic [SEQ_W-1:0] lq_seq_q [2];
  logic [63:0]      lq_tag_q [2];
  logic [1:0]       lq_fill_q;
  logic [1:0]       lq_discard_q;
  logic [1:0]       lq_ks_q;
  logic [1:0]       lq_addr_done_q;
  logic [1:0]       lq_mid_done_q;
  logic             lq_head_q;

  // Line waiting for its last MAC block and verdict
  logic             fin_valid_q;
  logic [SEQ_W-1:0] fin_seq_q;
  logic [63:0]      fin_tag_q;
  logic             fin_last_done_q;

  logic [SEQ_W-1:0] seq_q;
  logic [SLOTS-1:0] alive_q;
  logic [1:0]       miss_index_q;
  logic [63:0]      miss_tag_q;

  logic [127:0]     c0_q;
  logic [127:0]     c1_q;
  logic             c0_full_q;
  logic             c1_full_q;

  logic             boot_q;
  logic             draining_q;
  logic             alarm_q;
  logic             req_ready_q;
  logic             rd_ready_q;

  // --------------------------------------------------------------------------
  // Request selection
  // --------------------------------------------------------------------------

  logic rq_tail;
  logic [1:0] rq_count;
  logic accept;

  assign rq_tail  = rq_head_q ^ rq_valid_q[rq_head_q];
  assign rq_count = {1'b0, rq_valid_q[0]} + {1'b0, rq_valid_q[1]};
  assign accept   = refill_req_valid && req_ready_q;

  logic svc_head;
  logic svc_next;
  logic svc_valid;
  logic svc_idx;
  logic [26:0] svc_line;

  assign svc_head  = rq_valid_q[rq_head_q] && !rq_assigned_q[rq_head_q] && !rq_fail_q[rq_head_q];
  assign svc_next  = rq_valid_q[!rq_head_q] && !rq_assigned_q[!rq_head_q] && !rq_fail_q[!rq_head_q];
  assign svc_valid = svc_head || svc_next;
  assign svc_idx   = svc_head ? rq_head_q : !rq_head_q;
  assign svc_line  = rq_line_q[svc_idx];

  assign head_valid    = rq_valid_q[rq_head_q];
  assign head_assigned = rq_assigned_q[rq_head_q];
  assign head_fail     = rq_fail_q[rq_head_q];
  assign head_seq      = rq_seq_q[rq_head_q];

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  logic stop;
  logic key_ok;
  logic job_free;
  logic svc_nokey;
  logic svc_takeover;
  logic svc_start;
  logic pf_start;
  logic pf_drop;
  logic convert;
  logic abandon;

  assign stop     = boot_q || draining_q || sweeping;
  assign key_ok   = key_held && k1_ready;
  assign job_free = job_state_q == J_IDLE && !cmd_valid_q && !stop && !kill;

  // A request waits while K1 is derived, and fails at once without a key.
  assign svc_nokey    = job_free && svc_valid && !key_held;
  assign svc_takeover = job_free && svc_valid && key_ok && pf_held_q && pf_line_q == svc_line;
  assign svc_start    = job_free && svc_valid && key_ok && !svc_takeover;
  assign pf_start     = job_free && !svc_valid && pf_want_q && key_ok && !pf_held_q;
  assign pf_drop      = pf_held_q && (svc_start || kill);

  logic job_busy_prefetch;
  assign job_busy_prefetch = job_state_q != J_IDLE && !job_demand_q && !job_abandon_q && !kill;
  assign convert = job_busy_prefetch && svc_valid && svc_line == job_line_q;
  assign abandon = job_busy_prefetch && svc_valid && svc_line != job_line_q;

  assign lookup_valid = job_state_q == J_LOOKUP && !job_abandon_q && !kill;
  assign lookup_line  = job_line_q;

  logic lookup_fire;
  assign lookup_fire = lookup_valid && lookup_ready;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic cmd_fire;
  logic data_fire;
  logic data_live;
  logic tag_raise;
  logic data_raise;
  logic lq_full;
  logic data_room;

  assign cmd_fire  = cmd_valid_q && flash_cmd_ready;
  assign data_fire = cmd_fire && cmd_data_q;
  assign data_live = data_fire && !cmd_discard_q && !kill;

  assign lq_full   = &lq_valid_q;
  assign data_room = !lq_full && !alive_q[seq_q[1:0]] && job_ready && cq_count_q < 3'(CMD_DEPTH);

  // A sequential command taken late in the running burst would start its
  // words 6 cycles after that burst, before the keystream is ready. It is
  // held until the burst ends and then pays the full command overhead.
  logic [26:0] data_addr;
  logic late_sequential;

  assign data_addr       = data_base + job_line_q;
  assign late_sequential = cq_count_q == 3'd1 && data_addr_q == next_cmd_q && word_count_q >= 3'd5;

  assign tag_raise  = job_state_q == J_TAG && !cmd_valid_q && cq_count_q < 3'(CMD_DEPTH) && !kill;
  assign data_raise = job_state_q == J_DATA && !job_abandon_q && !cmd_valid_q && data_room
                   && !late_sequential && !kill;

  assign flash_cmd_valid = cmd_valid_q;
  assign flash_cmd_addr  = cmd_addr_q;
  assign tag_read        = cmd_fire && !cmd_data_q;

  assign job_valid  = data_live;
  assign job_line   = job_line_q;
  assign line_alloc = data_live;
  assign alloc_slot = seq_q[1:0];

  // --------------------------------------------------------------------------
  // Word routing
  // --------------------------------------------------------------------------

  logic word_fire;
  logic cq_some;
  logic head_data;
  logic burst_end;
  logic lq_pop;
  logic lqh;
  logic data_word;
  logic tag_word;

  assign word_fire = flash_rd_valid && rd_ready_q;
  assign cq_some   = cq_count_q != 3'd0;
  assign head_data = cq_data_q[cq_head_q];
  assign burst_end = word_fire && cq_some && word_count_q == 3'd7;
  assign lq_pop    = burst_end && head_data;
  assign lqh       = lq_head_q;

  assign tag_word  = word_fire && cq_some && !head_data && !cq_discard_q[cq_head_q] && !kill;
  assign data_word = word_fire && cq_some && head_data && !lq_discard_q[lqh] && !kill;

  assign fill_word_valid = tag_word;
  assign fill_word_index = word_count_q;
  assign fill_word_data  = flash_rd_data;

  assign word_valid = data_word;
  assign word_index = word_count_q;
  assign word_data  = flash_rd_data;
  assign word_seq   = lq_seq_q[lqh];

  assign ks_pop = lq_pop && lq_ks_q[lqh] && !discard_event;

  // Discards that land on queued lines this cycle
  logic [1:0] lq_kill;
  logic fin_kill;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lq_kill[i] = lq_valid_q[i] && (kill || (pf_drop && lq_seq_q[i] == pf_seq_q));
    end
  end

  assign fin_kill = fin_valid_q && (kill || (pf_drop && fin_seq_q == pf_seq_q));

  // --------------------------------------------------------------------------
  // MAC blocks
  // --------------------------------------------------------------------------

  logic head_live;
  logic want_last;
  logic want_addr;
  logic want_mid;
  logic blk_fire;
  logic fin_pending;

  assign head_live   = lq_valid_q[lqh] && !lq_discard_q[lqh];
  assign fin_pending = fin_valid_q && !fin_last_done_q;
  assign want_last   = fin_pending && c1_full_q;
  assign want_addr   = !fin_pending && head_live && !lq_addr_done_q[lqh];
  assign want_mid    = !fin_pending && head_live && lq_addr_done_q[lqh] && !lq_mid_done_q[lqh] && c0_full_q;

  assign blk_valid = (want_last || want_addr || want_mid) && !derive_valid && !kill;
  assign blk_fire  = blk_valid && blk_ready;

  always_comb begin
    if (want_last) begin
      blk_kind = BLK_LAST;
      blk_data = c1_q;
    end else if (want_mid) begin
      blk_kind = BLK_MID;
      blk_data = c0_q;
    end else begin
      blk_kind = BLK_ADDR;
      blk_data = {nonce, 5'h0, lq_line_q[lqh], 32'hFFFF_FFFF};
    end
  end

  logic verdict_now;
  assign verdict_now = done && done_kind == BLK_LAST && fin_valid_q && fin_last_done_q && !fin_kill;

  assign expected_tag  = fin_tag_q;
  assign verdict_valid = verdict_now;
  assign verdict_seq   = fin_seq_q;
  assign verdict_match = tag_match;

  // --------------------------------------------------------------------------
  // Next state of the word path
  // --------------------------------------------------------------------------

  logic c0_full_d;
  logic c1_full_d;
  logic fin_valid_d;
  logic [2:0] word_count_d;
  logic [1:0] cq_head_d;
  logic [2:0] cq_count_d;
  logic lq_head_d;
  logic head_mid_done_d;
  logic next_discard;
  logic rd_ready_d;
  logic cmd_push;
  logic [1:0] cq_push_slot;
  logic head_data_d;

  assign cmd_push     = cmd_fire;
  assign cq_push_slot = cq_head_q + cq_count_q[1:0];

  always_comb begin
    c0_full_d = c0_full_q;
    if (data_word && word_count_q == 3'd3) c0_full_d = 1'b1;
    if (blk_fire && want_mid)              c0_full_d = 1'b0;
    if (lq_kill[lqh])                      c0_full_d = 1'b0;

    c1_full_d = c1_full_q;
    if (data_word && word_count_q == 3'd7) c1_full_d = 1'b1;
    if (blk_fire && want_last)             c1_full_d = 1'b0;
    if (fin_kill)                          c1_full_d = 1'b0;

    fin_valid_d = fin_valid_q;
    if (verdict_now || fin_kill || (done && done_kind == BLK_LAST && fin_last_done_q)) begin
      fin_valid_d = 1'b0;
    end
    if (data_word && word_count_q == 3'd7) fin_valid_d = 1'b1;

    word_count_d = word_count_q;
    if (word_fire && cq_some) word_count_d = word_count_q + 3'd1;

    cq_head_d  = cq_head_q + {1'b0, burst_end};
    cq_count_d = cq_count_q + {2'b0, cmd_push} - {2'b0, burst_end};
    lq_head_d  = lq_head_q ^ lq_pop;

    // A command taken in this cycle is written at its end, so the new
    // head's kind comes from the command register when it is that slot.
    head_data_d = cq_data_q[cq_head_d];
    if (cmd_push && cq_push_slot == cq_head_d) head_data_d = cmd_data_q;

    head_mid_done_d = lq_mid_done_q[lqh] || (blk_fire && want_mid);
    next_discard    = lq_discard_q[lq_head_d] || lq_kill[lq_head_d];
  end

  // Flash read ready is a register, so it is set from the state after this
  // cycle. It drops for one cycle after a data burst ends, until the
  // keystream of the next line can be seen.
  always_comb begin
    if (boot_q) begin
      rd_ready_d = 1'b0;
    end else if (cq_count_d == 3'd0 || !head_data_d) begin
      rd_ready_d = 1'b1;
    end else if (lq_pop || !lq_valid_q[lq_head_d]) begin
      rd_ready_d = 1'b0;
    end else if (next_discard) begin
      rd_ready_d = 1'b1;
    end else if (!ks_valid) begin
      rd_ready_d = 1'b0;
    end else if (word_count_d < 3'd4) begin
      rd_ready_d = !c0_full_d;
    end else if (word_count_d < 3'd7) begin
      rd_ready_d = !c1_full_d;
    end else begin
      rd_ready_d = !c1_full_d && head_mid_done_d && !fin_valid_d;
    end
  end

  // Refill request ready, with the alarm seen two cycles earlier
  logic [1:0] rq_count_d;
  logic req_ready_d;
  logic draining_d;

  assign draining_d  = discard_event || (draining_q && (cq_count_q != 3'd0 || cmd_valid_q));
  assign rq_count_d  = rq_count + {1'b0, accept} - {1'b0, rsp_done};
  assign req_ready_d = !boot_q && !sweeping && !draining_d && !alarm_q && rq_count_d < 2'd2;

  // --------------------------------------------------------------------------
  // Ciphertext registers
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_cipher
    logic gclk_c0;
    logic gclk_c1;

    xde_clock_gate u_cg_c0 (
      .clk         (clk),
      .enable      (data_word && word_count_q == 3'(k)),
      .test_enable (scan_mode),
      .gclk        (gclk_c0)
    );

    xde_clock_gate u_cg_c1 (
      .clk         (clk),
      .enable      (data_word && word_count_q == 3'(k + 4)),
      .test_enable (scan_mode),
      .gclk        (gclk_c1)
    );

    logic [31:0] c0_word_q;
    logic [31:0] c1_word_q;

    always_ff @(posedge gclk_c0 or negedge rst_n) begin
      if (!rst_n) c0_word_q <= 32'h0;
      else        c0_word_q <= byte_swap(flash_rd_data);
    end

    always_ff @(posedge gclk_c1 or negedge rst_n) begin
      if (!rst_n) c1_word_q <= 32'h0;
      else        c1_word_q <= byte_swap(flash_rd_data);
    end

    assign c0_q[127-32*k -: 32] = c0_word_q;
    assign c1_q[127-32*k -: 32] = c1_word_q;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid_q     <= 2'b00;
      rq_assigned_q  <= 2'b00;
      rq_fail_q      <= 2'b00;
      rq_line_q      <= '{default: '0};
      rq_seq_q       <= '{default: '0};
      rq_head_q      <= 1'b0;
      job_state_q    <= J_IDLE;
      job_line_q     <= '0;
      job_demand_q   <= 1'b0;
      job_req_q      <= 1'b0;
      job_abandon_q  <= 1'b0;
      job_fill_q     <= 1'b0;
      pf_want_q      <= 1'b0;
      pf_next_q      <= '0;
      pf_held_q      <= 1'b0;
      pf_line_q      <= '0;
      pf_seq_q       <= '0;
      cmd_valid_q    <= 1'b0;
      cmd_data_q     <= 1'b0;
      cmd_discard_q  <= 1'b0;
      cmd_addr_q     <= '0;
      next_cmd_q     <= '0;
      data_addr_q    <= '0;
      cq_data_q      <= '0;
      cq_discard_q   <= '0;
      cq_head_q      <= 2'd0;
      cq_count_q     <= 3'd0;
      word_count_q   <= 3'd0;
      lq_valid_q     <= 2'b00;
      lq_line_q      <= '{default: '0};
      lq_seq_q       <= '{default: '0};
      lq_tag_q       <= '{default: '0};
      lq_fill_q      <= 2'b00;
      lq_discard_q   <= 2'b00;
      lq_ks_q        <= 2'b00;
      lq_addr_done_q <= 2'b00;
      lq_mid_done_q  <= 2'b00;
      lq_head_q      <= 1'b0;
      fin_valid_q    <= 1'b0;
      fin_seq_q      <= '0;
      fin_tag_q      <= 64'h0;
      fin_last_done_q <= 1'b0;
      seq_q          <= '0;
      alive_q        <= '0;
      miss_index_q   <= 2'd0;
      miss_tag_q     <= 64'h0;
      c0_full_q      <= 1'b0;
      c1_full_q      <= 1'b0;
      boot_q         <= 1'b1;
      draining_q     <= 1'b0;
      alarm_q        <= 1'b0;
      req_ready_q    <= 1'b0;
      rd_ready_q     <= 1'b0;
    end else begin

      // Port registers
      alarm_q     <= alarm;
      req_ready_q <= req_ready_d;
      rd_ready_q  <= rd_ready_d;
      boot_q      <= boot_q && sweeping;
      draining_q  <= draining_d;

      // Request table
      if (rsp_done) begin
        rq_valid_q[rq_head_q] <= 1'b0;
        rq_head_q             <= !rq_head_q;
        if (rq_assigned_q[rq_head_q]) begin
          alive_q[rq_seq_q[rq_head_q][1:0]] <= 1'b0;
        end
      end
      if (accept) begin
        rq_valid_q[rq_tail]    <= 1'b1;
        rq_assigned_q[rq_tail] <= 1'b0;
        rq_fail_q[rq_tail]     <= kill;
        rq_line_q[rq_tail]     <= refill_req_addr;
      end
      if (svc_nokey) begin
        rq_fail_q[svc_idx] <= 1'b1;
      end
      if (svc_takeover) begin
        rq_assigned_q[svc_idx] <= 1'b1;
        rq_seq_q[svc_idx]      <= pf_seq_q;
        pf_held_q              <= 1'b0;
        pf_want_q              <= prefetch_en;
        pf_next_q              <= svc_line + 27'd1;
      end

      // Job
      if (convert) begin
        job_demand_q <= 1'b1;
        job_req_q    <= svc_idx;
      end
      if (abandon) begin
        job_abandon_q <= 1'b1;
        pf_want_q     <= 1'b0;
      end

      case (job_state_q)
        J_IDLE: begin
          if (svc_start) begin
            job_state_q   <= J_LOOKUP;
            job_line_q    <= svc_line;
            job_demand_q  <= 1'b1;
            job_req_q     <= svc_idx;
            job_abandon_q <= 1'b0;
            pf_want_q     <= 1'b0;
          end else if (pf_start) begin
            job_state_q   <= J_LOOKUP;
            job_line_q    <= pf_next_q;
            job_demand_q  <= 1'b0;
            job_abandon_q <= 1'b0;
            pf_want_q     <= 1'b0;
          end
        end
        J_LOOKUP: begin
          if (job_abandon_q) begin
            job_state_q <= J_IDLE;
          end else if (lookup_fire) begin
            job_state_q <= J_WAIT;
          end
        end
        J_WAIT: begin
          if (result_valid) begin
            job_fill_q <= result_kind == LOOK_MISS;
            if (result_kind == LOOK_MISS) begin
              miss_index_q <= job_line_q[1:0];
              job_state_q  <= J_TAG;
            end else if (job_abandon_q || abandon) begin
              job_state_q <= J_IDLE;
            end else if (result_kind == LOOK_HIT) begin
              job_state_q <= J_DATA;
            end else begin
              job_state_q <= J_RETRY;
            end
          end
        end
        J_RETRY: begin
          if (job_abandon_q) begin
            job_state_q <= J_IDLE;
          end else if (!fill_active) begin
            job_state_q <= J_LOOKUP;
          end
        end
        J_TAG: begin
          if (tag_raise) begin
            job_state_q <= J_TAG_WAIT;
          end
        end
        J_TAG_WAIT: begin
          if (cmd_fire) begin
            job_state_q <= (job_abandon_q || abandon) ? J_IDLE : J_DATA;
          end
        end
        J_DATA: begin
          if (job_abandon_q) begin
            job_state_q <= J_IDLE;
          end else if (data_raise) begin
            job_state_q <= J_DATA_WAIT;
          end
        end
        default: begin
          if (cmd_fire) begin
            job_state_q <= J_IDLE;
            if (data_live && job_demand_q) begin
              rq_assigned_q[job_req_q] <= 1'b1;
              rq_seq_q[job_req_q]      <= seq_q;
              pf_want_q                <= prefetch_en;
              pf_next_q                <= job_line_q + 27'd1;
            end else if (data_live) begin
              pf_held_q <= 1'b1;
              pf_line_q <= job_line_q;
              pf_seq_q  <= seq_q;
            end
          end
        end
      endcase

      // Command register
      data_addr_q <= data_addr;
      if (cmd_fire) begin
        cmd_valid_q   <= 1'b0;
        cmd_discard_q <= 1'b0;
        next_cmd_q    <= cmd_addr_q + 27'd1;
      end
      if (tag_raise) begin
        cmd_valid_q <= 1'b1;
        cmd_data_q  <= 1'b0;
        cmd_addr_q  <= tag_base + {2'b00, job_line_q[26:2]};
      end
      if (data_raise) begin
        cmd_valid_q <= 1'b1;
        cmd_data_q  <= 1'b1;
        cmd_addr_q  <= data_addr_q;
      end

      // Commands in flight
      cq_head_q  <= cq_head_d;
      cq_count_q <= cq_count_d;
      if (cmd_push) begin
        cq_data_q[cq_head_q + cq_count_q[1:0]]    <= cmd_data_q;
        cq_discard_q[cq_head_q + cq_count_q[1:0]] <= cmd_discard_q || kill;
      end
      if (burst_end) begin
        word_count_q <= 3'd0;
      end else begin
        word_count_q <= word_count_d;
      end

      // Data lines
      if (lq_pop) begin
        lq_valid_q[lqh] <= 1'b0;
        lq_head_q       <= !lq_head_q;
      end
      // The lookup result stays in the tag cache until the next lookup.
      if (data_fire) begin
        lq_valid_q[lq_head_q ^ lq_valid_q[lq_head_q]]     <= 1'b1;
        lq_line_q[lq_head_q ^ lq_valid_q[lq_head_q]]      <= job_line_q;
        lq_seq_q[lq_head_q ^ lq_valid_q[lq_head_q]]       <= seq_q;
        lq_tag_q[lq_head_q ^ lq_valid_q[lq_head_q]]       <= result_tag;
        lq_fill_q[lq_head_q ^ lq_valid_q[lq_head_q]]      <= job_fill_q;
        lq_discard_q[lq_head_q ^ lq_valid_q[lq_head_q]]   <= !data_live;
        lq_ks_q[lq_head_q ^ lq_valid_q[lq_head_q]]        <= data_live;
        lq_addr_done_q[lq_head_q ^ lq_valid_q[lq_head_q]] <= 1'b0;
        lq_mid_done_q[lq_head_q ^ lq_valid_q[lq_head_q]]  <= 1'b0;
        seq_q <= seq_q + 1'b1;
      end
      if (data_live) begin
        alive_q[seq_q[1:0]] <= 1'b1;
      end
      if (blk_fire && want_addr) begin
        lq_addr_done_q[lqh] <= 1'b1;
      end
      if (blk_fire && want_mid) begin
        lq_mid_done_q[lqh] <= 1'b1;
      end
      for (int i = 0; i < 2; i++) begin
        if (lq_kill[i]) begin
          lq_discard_q[i] <= 1'b1;
        end
      end
      if (discard_event) begin
        lq_ks_q <= 2'b00;
      end

      // Tag of a missed line, taken from the fill as it passes
      if (tag_word && word_count_q[2:1] == miss_index_q) begin
        if (!word_count_q[0]) miss_tag_q[63:32] <= byte_swap(flash_rd_data);
        else                  miss_tag_q[31:0]  <= byte_swap(flash_rd_data);
      end

      // Last block and verdict
      c0_full_q   <= c0_full_d;
      c1_full_q   <= c1_full_d;
      fin_valid_q <= fin_valid_d;
      if (data_word && word_count_q == 3'd7) begin
        fin_seq_q       <= lq_seq_q[lqh];
        fin_tag_q       <= lq_fill_q[lqh] ? miss_tag_q : lq_tag_q[lqh];
        fin_last_done_q <= 1'b0;
      end else if (blk_fire && want_last) begin
        fin_last_done_q <= 1'b1;
      end

      // Prefetch dropped by another request or by an abort
      if (pf_drop) begin
        pf_held_q           <= 1'b0;
        alive_q[pf_seq_q[1:0]] <= 1'b0;
      end

      // Abort and discard
      if (kill) begin
        for (int i = 0; i < 2; i++) begin
          if (rq_valid_q[i]) begin
            rq_fail_q[i] <= 1'b1;
          end
        end
      end
      if (discard_event) begin
        job_state_q <= J_IDLE;
        pf_want_q   <= 1'b0;
        alive_q     <= '0;
        if (cmd_valid_q && !cmd_fire) begin
          cmd_discard_q <= 1'b1;
        end
      end
    end
  end

  assign refill_req_ready = req_ready_q;
  assign flash_rd_ready   = rd_ready_q;
  assign busy             = |rq_valid_q;
  assign draining         = draining_q;

endmodule
