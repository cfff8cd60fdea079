// ============================================================================
// xde_tag_cache.sv : tag directory, tag ways, lookup and fill
// ============================================================================

module xde_tag_cache
  import xde_pkg::*;
#(
  parameter int WAYS = TAG_WAYS,
  localparam int WAY_W = (WAYS > 2) ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        sweep_start,
  input  logic        fill_cancel,
  output logic        sweeping,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [26:0] lookup_line,
  output logic        result_valid,
  output logic [1:0]  result_kind,
  output logic [63:0] result_tag,

  input  logic        fill_word_valid,
  input  logic [2:0]  fill_word_index,
  input  logic [31:0] fill_word_data,
  output logic        fill_active
);

  typedef enum logic [2:0] {
    ST_SWEEP,
    ST_IDLE,
    ST_READ,
    ST_COMPARE,
    ST_RANK
  } state_t;

  state_t state_q;
  logic [7:0] sweep_addr_q;
  logic [26:0] look_line_q;

  logic lookup_accept;

  logic fill_active_q;
  logic fill_end_q;
  logic [7:0] fill_set_q;
  logic [WAY_W-1:0] fill_way_q;
  logic [63:0] fill_entry_q;
  logic [31:0] fill_low_q;
  logic fill_wr_q;
  logic [1:0] fill_macro_q;
  logic [63:0] fill_wr_data_q;

  logic [63:0] rank_entry_q;

  assign lookup_ready  = state_q == ST_IDLE && !fill_end_q && !fill_wr_q
                      && !sweep_start && !fill_cancel;
  assign lookup_accept = lookup_valid && lookup_ready;

  // --------------------------------------------------------------------------
  // Directory
  // --------------------------------------------------------------------------

  logic dir_enable;
  logic dir_write;
  logic [7:0] dir_addr;
  logic [63:0] dir_wdata;
  logic [63:0] dir_rdata;
  logic dir_read_q;
  logic [63:0] dir_cap_q;
  logic fill_end_write;

  assign fill_end_write = state_q == ST_IDLE && fill_end_q && !sweep_start && !fill_cancel;

  always_comb begin
    dir_enable = 1'b0;
    dir_write  = 1'b0;
    dir_addr   = lookup_line[9:2];
    dir_wdata  = 64'h0;
    if (state_q == ST_SWEEP) begin
      dir_enable = 1'b1;
      dir_write  = 1'b1;
      dir_addr   = sweep_addr_q;
    end else if (fill_end_write) begin
      dir_enable = 1'b1;
      dir_write  = 1'b1;
      dir_addr   = fill_set_q;
      dir_wdata  = fill_entry_q;
    end else if (state_q == ST_RANK) begin
      dir_enable = 1'b1;
      dir_write  = 1'b1;
      dir_addr   = look_line_q[9:2];
      dir_wdata  = rank_entry_q;
    end else if (lookup_accept) begin
      dir_enable = 1'b1;
    end
  end

  xde_sram_256x64 u_dir (
    .clk    (clk),
    .enable (dir_enable),
    .write  (dir_write),
    .addr   (dir_addr),
    .wdata  (dir_wdata),
    .rdata  (dir_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dir_read_q <= 1'b0;
    else        dir_read_q <= dir_enable && !dir_write;
  end

  // Capture registers load once a lookup, in the cycle after the read, so
  // they are clocked only then.
  logic gclk_dir_cap;

  xde_clock_gate u_cg_dir_cap (
    .clk         (clk),
    .enable      (dir_read_q),
    .test_enable (scan_mode),
    .gclk        (gclk_dir_cap)
  );

  always_ff @(posedge gclk_dir_cap or negedge rst_n) begin
    if (!rst_n) begin
      dir_cap_q <= 64'h0;
    end else if (dir_read_q) begin
      dir_cap_q <= dir_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Tag ways
  // --------------------------------------------------------------------------

  logic [63:0] way_tag [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [63:0] cap_tag [4];

    for (genvar m = 0; m < 4; m++) begin : g_macro
      logic write;
      logic enable;
      logic [63:0] rdata;
      logic read_q;
      logic [63:0] cap_q;
      logic gclk_cap;

      assign write  = fill_wr_q && fill_way_q == WAY_W'(w) && fill_macro_q == 2'(m);
      assign enable = write || (lookup_accept && lookup_line[1:0] == 2'(m));

      xde_sram_256x64 u_sram (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (write ? fill_set_q : lookup_line[9:2]),
        .wdata  (fill_wr_data_q),
        .rdata  (rdata)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) read_q <= 1'b0;
        else        read_q <= enable && !write;
      end

      xde_clock_gate u_cg_cap (
        .clk         (clk),
        .enable      (read_q),
        .test_enable (scan_mode),
        .gclk        (gclk_cap)
      );

      always_ff @(posedge gclk_cap or negedge rst_n) begin
        if (!rst_n) begin
          cap_q <= 64'h0;
        end else if (read_q) begin
          cap_q <= rdata;
        end
      end

      assign cap_tag[m] = cap_q;
    end

    assign way_tag[w] = cap_tag[look_line_q[1:0]];
  end

  // --------------------------------------------------------------------------
  // Compare, victim and ranks
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] way_valid;
  logic [RANK_W-1:0] way_rank [WAYS];
  logic [GTAG_W-1:0] way_gtag [WAYS];
  logic [WAYS-1:0] way_hit;

  for (genvar w = 0; w < WAYS; w++) begin : g_field
    assign way_valid[w] = dir_cap_q[ENTRY_W*w + ENTRY_W - 1];
    assign way_rank[w]  = dir_cap_q[ENTRY_W*w + GTAG_W +: RANK_W];
    assign way_gtag[w]  = dir_cap_q[ENTRY_W*w +: GTAG_W];
    assign way_hit[w]   = way_valid[w] && way_gtag[w] == look_line_q[26:10];
  end

  logic hit;
  logic [WAY_W-1:0] hit_way;
  logic [WAY_W-1:0] victim;
  logic [63:0] hit_tag;
  logic [63:0] hit_entry;
  logic [63:0] miss_entry;
  logic fill_block;
  logic [RANK_W-1:0] victim_rank;

  always_comb begin
    hit     = 1'b0;
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit     = 1'b1;
        hit_way = WAY_W'(w);
      end
    end
  end

  // Lowest-index invalid way, else the way with the highest rank.
  always_comb begin
    logic found;
    logic [RANK_W-1:0] top_rank;
    found    = 1'b0;
    victim   = '0;
    top_rank = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (!found && !way_valid[w]) begin
        found  = 1'b1;
        victim = WAY_W'(w);
      end
    end
    if (!found) begin
      for (int w = 0; w < WAYS; w++) begin
        if (w == 0 || way_rank[w] > top_rank) begin
          top_rank = way_rank[w];
          victim   = WAY_W'(w);
        end
      end
    end
  end

  assign hit_tag = way_tag[hit_way];

  // A new way enters with the rank of the oldest so that every valid way
  // keeps a distinct rank.
  assign victim_rank = way_valid[victim] ? way_rank[victim] : RANK_W'(WAYS - 1);

  always_comb begin
    hit_entry  = dir_cap_q;
    miss_entry = dir_cap_q;
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == hit_way) begin
        hit_entry[ENTRY_W*w + GTAG_W +: RANK_W] = '0;
      end else if (way_rank[w] < way_rank[hit_way]) begin
        hit_entry[ENTRY_W*w + GTAG_W +: RANK_W] = way_rank[w] + 1'b1;
      end
      if (WAY_W'(w) == victim) begin
        miss_entry[ENTRY_W*w +: ENTRY_W] = {1'b1, {RANK_W{1'b0}}, look_line_q[26:10]};
      end else if (way_rank[w] < victim_rank) begin
        miss_entry[ENTRY_W*w + GTAG_W +: RANK_W] = way_rank[w] + 1'b1;
      end
    end
  end

  // The victim is written invalid before its macros are overwritten, so a
  // fill that a commit or key fall cancels never leaves stale tags valid.
  logic [63:0] evict_entry;

  always_comb begin
    evict_entry = dir_cap_q;
    for (int w = 0; w < WAYS; w++) begin
      if (WAY_W'(w) == victim) begin
        evict_entry[ENTRY_W*w + ENTRY_W - 1] = 1'b0;
      end
    end
  end

  // One fill at a time. A lookup in the set of the fill, or one that would
  // start a second fill, waits for the directory write of the first.
  assign fill_block = fill_active_q && (fill_set_q == look_line_q[9:2] || !hit);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic result_valid_q;
  logic [1:0] result_kind_q;
  logic [63:0] result_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= ST_SWEEP;
      sweep_addr_q   <= 8'h0;
      look_line_q    <= '0;
      result_valid_q <= 1'b0;
      result_kind_q  <= LOOK_HIT;
      result_tag_q   <= 64'h0;
      rank_entry_q   <= 64'h0;
    end else begin
      result_valid_q <= 1'b0;
      if (sweep_start) begin
        state_q      <= ST_SWEEP;
        sweep_addr_q <= 8'h0;
      end else if (fill_cancel && state_q != ST_SWEEP) begin
        state_q <= ST_IDLE;
      end else begin
        case (state_q)
          ST_SWEEP: begin
            sweep_addr_q <= sweep_addr_q + 8'h1;
            if (sweep_addr_q == 8'hFF) begin
              state_q <= ST_IDLE;
            end
          end
          ST_IDLE: begin
            if (lookup_accept) begin
              look_line_q <= lookup_line;
              state_q     <= ST_READ;
            end
          end
          ST_READ: begin
            state_q <= ST_COMPARE;
          end
          ST_COMPARE: begin
            result_valid_q <= 1'b1;
            result_tag_q   <= hit_tag;
            rank_entry_q   <= hit_entry;
            if (fill_block) begin
              result_kind_q <= LOOK_RETRY;
              state_q       <= ST_IDLE;
            end else if (hit) begin
              result_kind_q <= LOOK_HIT;
              state_q       <= ST_RANK;
            end else begin
              result_kind_q <= LOOK_MISS;
              rank_entry_q  <= evict_entry;
              state_q       <= ST_RANK;
            end
          end
          default: begin
            state_q <= ST_IDLE;
          end
        endcase
      end
    end
  end

  assign sweeping     = state_q == ST_SWEEP;
  assign result_valid = result_valid_q;
  assign result_kind  = result_kind_q;
  assign result_tag   = result_tag_q;

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic fill_start;
  assign fill_start = state_q == ST_COMPARE && !fill_block && !hit && !sweep_start && !fill_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active_q  <= 1'b0;
      fill_end_q     <= 1'b0;
      fill_set_q     <= 8'h0;
      fill_way_q     <= '0;
      fill_entry_q   <= 64'h0;
      fill_low_q     <= 32'h0;
      fill_wr_q      <= 1'b0;
      fill_macro_q   <= 2'd0;
      fill_wr_data_q <= 64'h0;
    end else begin
      fill_wr_q <= 1'b0;
      if (fill_cancel || sweep_start) begin
        fill_active_q <= 1'b0;
        fill_end_q    <= 1'b0;
      end else if (fill_start) begin
        fill_active_q <= 1'b1;
        fill_set_q    <= look_line_q[9:2];
        fill_way_q    <= victim;
        fill_entry_q  <= miss_entry;
      end else if (fill_end_write) begin
        fill_active_q <= 1'b0;
        fill_end_q    <= 1'b0;
      end else if (fill_wr_q && fill_macro_q == 2'd3) begin
        fill_end_q <= 1'b1;
      end
      if (fill_word_valid && fill_active_q && !fill_cancel) begin
        if (!fill_word_index[0]) begin
          fill_low_q <= byte_swap(fill_word_data);
        end else begin
          fill_wr_q      <= 1'b1;
          fill_macro_q   <= fill_word_index[2:1];
          fill_wr_data_q <= {fill_low_q, byte_swap(fill_word_data)};
        end
      end
    end
  end

  assign fill_active = fill_active_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic one_group_per_set;
  always_comb begin
    one_group_per_set = 1'b1;
    for (int a = 0; a < WAYS; a++) begin
      for (int b = a + 1; b < WAYS; b++) begin
        if (way_valid[a] && way_valid[b] && way_gtag[a] == way_gtag[b]) begin
          one_group_per_set = 1'b0;
        end
      end
    end
  end

  a_one_group_per_set: assert property (
    @(posedge clk) disable iff (!rst_n) state_q == ST_COMPARE |-> one_group_per_set
  );

  // Ranks of valid ways
  logic ranks_distinct;
  always_comb begin
    ranks_distinct = 1'b1;
    for (int a = 0; a < WAYS; a++) begin
      for (int b = a + 1; b < WAYS; b++) begin
        if (way_valid[a] && way_valid[b] && way_rank[a] == way_rank[b]) begin
          ranks_distinct = 1'b0;
        end
      end
    end
  end

  a_ranks_distinct: assert property (
    @(posedge clk) disable iff (!rst_n) state_q == ST_COMPARE |-> ranks_distinct
  );

  // Victim choice
  logic victim_oldest;
  always_comb begin
    victim_oldest = 1'b1;
    if (way_valid[victim]) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!way_valid[w] || way_rank[w] > way_rank[victim]) begin
          victim_oldest = 1'b0;
        end
      end
    end
  end

  a_victim_oldest: assert property (
    @(posedge clk) disable iff (!rst_n) state_q == ST_COMPARE |-> victim_oldest
  );

endmodule
