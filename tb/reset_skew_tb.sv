// ==========================================================================
// reset_skew_tb.sv : ring reset skew against the register handshake
// ==========================================================================

`timescale 1ns/1ps

module reset_skew_tb;
  import xde_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD = 7.5;
  localparam realtime CORE_FIRST  = 3.75;
  localparam realtime RING_PERIOD = 20.0;
  localparam realtime RING_FIRST  = 3.1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(CORE_FIRST);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_FIRST);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Reset branches
  // --------------------------------------------------------------------------

  // One master ring reset, and a delayed copy of it for every branch. The
  // copies are transport delays, so a branch never swallows a short pulse.
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  realtime regs_delay = 0.0;
  realtime node_delay = 0.0;
  realtime tree_delay = 0.0;

  logic regs_ring_rst_n = 1'b0;
  logic node_ring_rst_n = 1'b0;
  logic ring_rst_sync_n;
  logic node_rst_n      = 1'b0;
  logic core_rst_sync_n;

  always @(ring_rst_n)      regs_ring_rst_n <= #(regs_delay) ring_rst_n;
  always @(ring_rst_n)      node_ring_rst_n <= #(node_delay) ring_rst_n;
  always @(ring_rst_sync_n) node_rst_n      <= #(tree_delay) ring_rst_sync_n;

  xde_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  xde_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_sync_n)
  );

`ifdef RESET_SKEW_OLD_RTL
  // The RTL before the handshake repair cleared the core end of the
  // handshake from a reset synchronizer of its own. Its output reaches the
  // seen flag and the two synchronizers through separate branches here,
  // which the copy of xde_regs under test takes as extra ports.
  realtime seen_delay    = 0.0;
  realtime req_delay     = 0.0;
  realtime core_up_delay = 0.0;

  logic link_rst_n;
  logic link_seen_rst_n    = 1'b0;
  logic link_req_rst_n     = 1'b0;
  logic link_core_up_rst_n = 1'b0;

  xde_reset_sync u_reset_sync_core_link (
    .clk       (core_clk),
    .rst_in_n  (regs_ring_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (link_rst_n)
  );

  always @(link_rst_n) link_seen_rst_n    <= #(seen_delay) link_rst_n;
  always @(link_rst_n) link_req_rst_n     <= #(req_delay) link_rst_n;
  always @(link_rst_n) link_core_up_rst_n <= #(core_up_delay) link_rst_n;
`endif

  // --------------------------------------------------------------------------
  // Ring node and registers
  // --------------------------------------------------------------------------

  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        req_toggle;
  logic [7:0]  req_index;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic        line_ok  = 1'b0;
  logic        line_err = 1'b0;
  logic        tag_read = 1'b0;

  logic        prefetch_en;
  logic [26:0] data_base;
  logic [26:0] tag_base;
  logic [63:0] nonce;
  logic        commit_event;

  xde_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (node_rst_n),
`ifndef RESET_SKEW_OLD_RTL
    .ring_rst_n     (node_ring_rst_n),
`endif
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_index      (req_index),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error)
  );

  xde_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
`ifdef RESET_SKEW_OLD_RTL
    .link_rst_n         (link_seen_rst_n),
    .link_req_rst_n     (link_req_rst_n),
    .link_core_up_rst_n (link_core_up_rst_n),
`else
    .ring_rst_n         (regs_ring_rst_n),
`endif
    .core_rst_n         (core_rst_n),
    .scan_mode          (1'b0),
    .req_toggle         (req_toggle),
    .req_index          (req_index),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .key_held           (1'b1),
    .k1_ready           (1'b1),
    .clearing           (1'b0),
    .busy               (1'b0),
    .line_ok            (line_ok),
    .line_err           (line_err),
    .tag_read           (tag_read),
    .prefetch_en        (prefetch_en),
    .data_base          (data_base),
    .tag_base           (tag_base),
    .nonce              (nonce),
    .commit_event       (commit_event)
  );

  xde_ring_master u_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Register state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        prefetch_en;
    logic [26:0] data_shadow;
    logic [26:0] tag_shadow;
    logic [31:0] nonce_lo_shadow;
    logic [31:0] nonce_hi_shadow;
    logic [26:0] data_base;
    logic [26:0] tag_base;
    logic [63:0] nonce;
    logic [31:0] lines_ok;
    logic [31:0] lines_err;
    logic [31:0] tag_reads;
  } regs_t;

  function automatic regs_t regs_now();
    regs_t state;
    state.prefetch_en     = prefetch_en;
    state.data_shadow     = u_regs.data_shadow_q;
    state.tag_shadow      = u_regs.tag_shadow_q;
    state.nonce_lo_shadow = u_regs.nonce_lo_shadow_q;
    state.nonce_hi_shadow = u_regs.nonce_hi_shadow_q;
    state.data_base       = data_base;
    state.tag_base        = tag_base;
    state.nonce           = nonce;
    state.lines_ok        = u_regs.lines_ok_q;
    state.lines_err       = u_regs.lines_err_q;
    state.tag_reads       = u_regs.tag_reads_q;
    return state;
  endfunction

  function automatic regs_t regs_written(regs_t state, logic [7:0] index, logic [31:0] data);
    case (index)
      REG_CTRL:      state.prefetch_en     = data[0];
      REG_DATA_BASE: state.data_shadow     = data[26:0];
      REG_TAG_BASE:  state.tag_shadow      = data[26:0];
      REG_NONCE_LO:  state.nonce_lo_shadow = data;
      REG_NONCE_HI:  state.nonce_hi_shadow = data;
      REG_COMMIT: begin
        if (data[0]) begin
          state.data_base = state.data_shadow;
          state.tag_base  = state.tag_shadow;
          state.nonce     = {state.nonce_hi_shadow, state.nonce_lo_shadow};
        end
      end
      default: ;
    endcase
    return state;
  endfunction

  // Readable value of a register index, as the ring returns it
  function automatic logic [31:0] regs_read(regs_t state, logic [7:0] index);
    case (index)
      REG_ID:        return ID_VALUE;
      REG_CTRL:      return {31'h0, state.prefetch_en};
      REG_DATA_BASE: return {5'h0, state.data_shadow};
      REG_TAG_BASE:  return {5'h0, state.tag_shadow};
      REG_NONCE_LO:  return state.nonce_lo_shadow;
      REG_NONCE_HI:  return state.nonce_hi_shadow;
      REG_LINES_OK:  return state.lines_ok;
      REG_LINES_ERR: return state.lines_err;
      REG_TAG_READS: return state.tag_reads;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic string regs_diff(regs_t from, regs_t to);
    string text = "";
    if (from.prefetch_en != to.prefetch_en)
      text = {text, $sformatf(" CTRL %0h->%0h", from.prefetch_en, to.prefetch_en)};
    if (from.data_shadow != to.data_shadow)
      text = {text, $sformatf(" DATA_BASE %h->%h", from.data_shadow, to.data_shadow)};
    if (from.tag_shadow != to.tag_shadow)
      text = {text, $sformatf(" TAG_BASE %h->%h", from.tag_shadow, to.tag_shadow)};
    if (from.nonce_lo_shadow != to.nonce_lo_shadow)
      text = {text, $sformatf(" NONCE_LO %h->%h", from.nonce_lo_shadow, to.nonce_lo_shadow)};
    if (from.nonce_hi_shadow != to.nonce_hi_shadow)
      text = {text, $sformatf(" NONCE_HI %h->%h", from.nonce_hi_shadow, to.nonce_hi_shadow)};
    if (from.data_base != to.data_base)
      text = {text, $sformatf(" data_base %h->%h", from.data_base, to.data_base)};
    if (from.tag_base != to.tag_base)
      text = {text, $sformatf(" tag_base %h->%h", from.tag_base, to.tag_base)};
    if (from.nonce != to.nonce)
      text = {text, $sformatf(" nonce %h->%h", from.nonce, to.nonce)};
    if (from.lines_ok != to.lines_ok)
      text = {text, $sformatf(" LINES_OK %h->%h", from.lines_ok, to.lines_ok)};
    if (from.lines_err != to.lines_err)
      text = {text, $sformatf(" LINES_ERR %h->%h", from.lines_err, to.lines_err)};
    if (from.tag_reads != to.tag_reads)
      text = {text, $sformatf(" TAG_READS %h->%h", from.tag_reads, to.tag_reads)};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------

  // While watching, the registers are sampled 1 ns after every core edge
  // and must hold the state before the reset or, for a write that the
  // reset cuts off, the state with that write performed once.
  bit      watching      = 1'b0;
  regs_t   state_before;
  regs_t   state_after;
  int      commit_pulses = 0;
  bit      state_bad     = 1'b0;
  realtime state_bad_time;
  regs_t   state_bad_value;

  always @(posedge core_clk) begin
    #1.0;
    if (watching) begin
      regs_t state;
      if (commit_event === 1'b1)
        commit_pulses++;
      else if (commit_event !== 1'b0 && !state_bad) begin
        state_bad       = 1'b1;
        state_bad_time  = $realtime;
        state_bad_value = regs_now();
      end
      state = regs_now();
      if (state !== state_before && state !== state_after && !state_bad) begin
        state_bad       = 1'b1;
        state_bad_time  = $realtime;
        state_bad_value = state;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring accesses
  // --------------------------------------------------------------------------

  localparam int ACCESS_LIMIT = 40;

  function automatic logic [47:0] request_frame(logic write, logic [7:0] index, logic [31:0] data);
    return {data, index, 1'b1, write, NODE_ID};
  endfunction

  // One access through the ring master. The answer is checked for framing
  // here and for content by the caller.
  task automatic ring_access(input logic write, input logic [7:0] index, input logic [31:0] data,
                             output string problem, output logic [31:0] rdata);
    int seen;
    int first;
    int found;
    logic [47:0] frame;
    seen    = u_master.frame_length.size();
    problem = "";
    rdata   = 'x;
    u_master.send(request_frame(write, index, data), 6, first);
    u_master.wait_frame(seen, ACCESS_LIMIT, found);
    if (found < 0) begin
      problem = $sformatf("no answer to %s of %h", write ? "write" : "read", index);
      return;
    end
    frame = u_master.frame_bytes[found];
    if (u_master.frame_length[found] != 6 || frame[7] || frame[5:0] != NODE_ID || frame[15:8] != index) begin
      problem = $sformatf("answer to %s of %h is %0d bytes %h", write ? "write" : "read", index,
                          u_master.frame_length[found], frame);
    end else if (frame[6]) begin
      problem = $sformatf("answer to %s of %h has the error bit", write ? "write" : "read", index);
    end
    rdata = frame[47:16];
  endtask

  // --------------------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------------------

  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime TRIAL_LIMIT  = 20_000.0;

  typedef enum {REST, WRITE} scenario_t;

  int      trials      = 0;
  int      failures    = 0;
  realtime trial_start = 0.0;

  // Every trial starts from a reset of both domains and gives the counters
  // values of their own.
  task automatic start_trial();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #250.0;
    repeat (3) pulse(line_ok);
    pulse(line_err);
    repeat (2) pulse(tag_read);
  endtask

  task automatic pulse(ref logic event_line);
    @(negedge core_clk);
    event_line = 1'b1;
    @(negedge core_clk);
    event_line = 1'b0;
  endtask

  // Writes before the one under test, two or three of them, chosen so that
  // the write under test changes a register
  task automatic history(input logic [7:0] last_index, input bit three, output string problem);
    logic [31:0] rdata;
    logic [7:0]  index [$];
    logic [31:0] data  [$];
    problem = "";
    case (last_index)
      REG_COMMIT:   begin index = '{REG_DATA_BASE, REG_TAG_BASE}; data = '{32'h0155_aa33, 32'h02aa_55cc}; end
      REG_TAG_BASE: begin index = '{REG_TAG_BASE, REG_COMMIT};    data = '{32'h0123_4567, 32'h1}; end
      default:      begin index = '{REG_CTRL, REG_COMMIT};        data = '{32'h0, 32'h1}; end
    endcase
    if (three) begin
      index.push_front(REG_NONCE_LO);
      data.push_front(32'h5a5a_0f0f);
    end
    foreach (index[i]) begin
      ring_access(1'b1, index[i], data[i], problem, rdata);
      if (problem != "")
        return;
    end
  endtask

  function automatic logic [31:0] last_write_data(logic [7:0] index);
    case (index)
      REG_COMMIT:   return 32'h0000_0001;
      REG_TAG_BASE: return 32'h0765_4321;
      default:      return 32'h0000_0001;
    endcase
  endfunction

  function automatic string index_name(logic [7:0] index);
    case (index)
      REG_COMMIT:    return "COMMIT";
      REG_TAG_BASE:  return "TAG_BASE";
      REG_CTRL:      return "CTRL";
      REG_DATA_BASE: return "DATA_BASE";
      default:       return $sformatf("%h", index);
    endcase
  endfunction

  // One trial. REST: three writes, the last of the given index, have been
  // answered and the ring is idle when the reset falls, offset ns from a
  // core edge at the given ring phase. WRITE: after two or three writes
  // (three for an odd history), the reset falls offset ns after the ring
  // edge that takes the first byte of a write of the given index.
  task automatic run_trial(input scenario_t scenario, input logic [7:0] index, input bit odd,
                           input int phase, input realtime offset);
    string       problem;
    string       note;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] fresh;
    logic [47:0] request;
    realtime     anchor;
    realtime     fall;
    realtime     first_byte;
    int          frames_before;
    int          fall_cycle;
    int          send_cycle;
    int          expect_pulses;
    bit          answered;
    regs_t       state_end;
    logic [7:0]  readback;

    trials++;
    trial_start = $realtime;
    problem     = "";
    note        = "";
    data        = last_write_data(index);
    request     = request_frame(1'b1, index, data);
    anchor      = 0.0;

    start_trial();
    history(index, scenario == WRITE && odd, problem);
    if (problem == "" && scenario == REST)
      ring_access(1'b1, index, data, problem, rdata);
    if (problem != "") begin
      report_failure(scenario, index, odd, offset, 0.0, 0.0, {"before the reset: ", problem});
      return;
    end

    state_before  = regs_now();
    state_after   = scenario == WRITE ? regs_written(state_before, index, data) : state_before;
    commit_pulses = 0;
    state_bad     = 1'b0;
    frames_before = u_master.frame_length.size();

    // Reset fall
    if (scenario == REST) begin
      int count;
      do begin
        @(posedge core_clk);
        count = int'(($realtime - CORE_FIRST) / CORE_PERIOD);
      end while ((count + 1) % 8 != phase);
      watching = 1'b1;
      anchor   = $realtime + CORE_PERIOD;
      fall     = anchor + offset;
      #(fall - $realtime);
      fall_cycle = u_master.ring_cycle;
      ring_rst_n = 1'b0;
      #(RESET_LENGTH);
      ring_rst_n = 1'b1;
    end else begin
      @(posedge ring_clk);
      // send() starts at the next ring edge and drives each byte a quarter
      // period before the edge that takes it.
      first_byte = $realtime + 2.0 * RING_PERIOD;
      fall       = first_byte + offset;
      watching   = 1'b1;
      fork
        u_master.send(request, 6, send_cycle);
        begin
          #(first_byte - 1.0 - $realtime);
          if (ring_in_valid !== 1'b1 || ring_in_data !== request[7:0])
            note = "first byte not on the ring at the expected edge";
        end
        begin
          #(fall - $realtime);
          fall_cycle = u_master.ring_cycle;
          ring_rst_n = 1'b0;
          #(RESET_LENGTH);
          ring_rst_n = 1'b1;
        end
      join
    end

    // Release and recovery
    #150.0;
    watching  = 1'b0;
    state_end = regs_now();

    if (note != "")
      problem = note;
    else if (state_bad)
      problem = $sformatf("registers %0.1f ns after the fall:%s", state_bad_time - fall,
                          state_bad_value === state_before ? " commit_event unknown"
                                                           : regs_diff(state_before, state_bad_value));

    // No frame may begin after the fall. A whole answer to the write under
    // test means that it was performed.
    answered = 1'b0;
    for (int i = frames_before; i < u_master.frame_length.size(); i++) begin
      if (u_master.frame_length[i] == 6 && u_master.frame_bytes[i][15:0] == {index, 2'b00, NODE_ID})
        answered = 1'b1;
      if (u_master.frame_start[i] > fall_cycle && problem == "")
        problem = $sformatf("frame %h from the node %0d ring cycles after the fall",
                            u_master.frame_bytes[i], u_master.frame_start[i] - fall_cycle);
    end

    expect_pulses = (index == REG_COMMIT && scenario == WRITE && state_end === state_after) ? 1 : 0;
    if (problem == "" && state_end !== state_before && state_end !== state_after)
      problem = {"registers after the reset:", regs_diff(state_before, state_end)};
    if (problem == "" && commit_pulses != expect_pulses)
      problem = $sformatf("%0d commit_event pulses, %0d expected", commit_pulses, expect_pulses);
    if (problem == "" && answered && state_end !== state_after)
      problem = {"answered write not performed:", regs_diff(state_after, state_end)};

    // The following accesses must work. The register under test must read
    // the value left by the reset, and a new write must take.
    if (problem == "") begin
      readback = index == REG_COMMIT ? REG_DATA_BASE : index;
      ring_access(1'b0, readback, 32'h0, problem, rdata);
      if (problem == "" && rdata !== regs_read(state_end, readback))
        problem = $sformatf("%s reads %h after the reset, %h in the register file",
                            index_name(readback), rdata, regs_read(state_end, readback));
    end
    if (problem == "") begin
      fresh = 32'h3c00_0000 | trials;
      ring_access(1'b1, REG_NONCE_HI, fresh, problem, rdata);
      if (problem == "")
        ring_access(1'b0, REG_NONCE_HI, 32'h0, problem, rdata);
      if (problem == "" && rdata !== fresh)
        problem = $sformatf("NONCE_HI reads %h after writing %h", rdata, fresh);
    end

    if (problem != "")
      report_failure(scenario, index, odd, offset, anchor, fall, problem);
  endtask

  task automatic report_failure(input scenario_t scenario, input logic [7:0] index, input bit odd,
                                input realtime offset, input realtime anchor, input realtime fall,
                                input string problem);
    string where;
    string delays;
    failures++;
    if (scenario == REST)
      where = $sformatf("rest after %s, core edge %0.2f ns (ring phase %0.2f ns) offset %0.1f ns",
                        index_name(index), anchor, ring_phase(anchor), offset);
    else
      where = $sformatf("write of %s after %0s history, offset %0.1f ns from the first byte",
                        index_name(index), odd ? "odd" : "even", offset);
`ifdef RESET_SKEW_OLD_RTL
    delays = $sformatf("link %0.2f seen %0.2f req %0.2f core_up %0.2f tree %0.2f",
                       regs_delay, seen_delay, req_delay, core_up_delay, tree_delay);
`else
    delays = $sformatf("regs %0.2f node %0.2f tree %0.2f", regs_delay, node_delay, tree_delay);
`endif
    $display("FAIL trial %0d: %s, delays %s, fall at %0.2f ns: %s", trials, where, delays, fall, problem);
  endtask

  function automatic realtime ring_phase(realtime at);
    realtime since = at - RING_FIRST;
    return since - RING_PERIOD * $floor(since / RING_PERIOD);
  endfunction

  // --------------------------------------------------------------------------
  // Sweeps
  // --------------------------------------------------------------------------

  // Delay sets, {regs, node, tree}, or for the old RTL {link, seen, req,
  // core_up, tree}
  typedef realtime delays_t [5];
  delays_t delay_sets [$];

  realtime rest_from   = -3.0;
  realtime rest_to     = 3.0;
  realtime rest_step   = 0.1;
  realtime write_from  = -2.0;
  realtime write_to    = 380.0;
  realtime write_step  = 0.5;
  int      phase_count = 8;
  int      set_count   = 0;

  task automatic use_delays(delays_t set);
`ifdef RESET_SKEW_OLD_RTL
    regs_delay    = set[0];
    seen_delay    = set[1];
    req_delay     = set[2];
    core_up_delay = set[3];
    tree_delay    = set[4];
`else
    regs_delay = set[0];
    node_delay = set[1];
    tree_delay = set[2];
`endif
  endtask

  function automatic int steps(realtime from, realtime to, realtime step);
    return int'((to - from) / step) + 1;
  endfunction

  logic [7:0] kinds [3] = '{REG_COMMIT, REG_CTRL, REG_TAG_BASE};

  initial begin
    void'($value$plusargs("rest_step=%f", rest_step));
    void'($value$plusargs("write_step=%f", write_step));
    void'($value$plusargs("write_to=%f", write_to));
    void'($value$plusargs("phases=%d", phase_count));
    void'($value$plusargs("sets=%d", set_count));

`ifdef RESET_SKEW_OLD_RTL
    delay_sets = '{'{0.0, 0.0, 0.0, 0.0, 0.0}, '{0.0, 0.0, 1.0, 1.0, 0.0}, '{0.0, 0.0, 1.0, 1.0, 3.0},
                   '{2.5, 1.0, 0.0, 0.0, 0.0}, '{0.0, 0.0, 1.0, 0.0, 0.0}, '{0.0, 0.0, 0.0, 1.0, 3.0}};
`else
    for (int regs = 0; regs < 3; regs++)
      for (int node = 0; node < 3; node++)
        for (int tree = 0; tree < 3; tree++)
          delay_sets.push_back('{regs * 1.25, node * 1.5, tree * 1.5, 0.0, 0.0});
`endif
    if (set_count > 0 && set_count < delay_sets.size())
      delay_sets = delay_sets[0:set_count-1];

    foreach (delay_sets[d]) begin
      use_delays(delay_sets[d]);
      foreach (kinds[k]) begin
        for (int phase = 0; phase < phase_count; phase++)
          for (int i = 0; i < steps(rest_from, rest_to, rest_step); i++)
            run_trial(REST, kinds[k], 1'b1, phase, rest_from + i * rest_step);
        for (int odd = 0; odd < 2; odd++)
          for (int i = 0; i < steps(write_from, write_to, write_step); i++)
            run_trial(WRITE, kinds[k], odd[0], 0, write_from + i * write_step);
      end
    end

    if (trials == 0) begin
      $display("RESET-SKEW FAIL 0 of 0 trials");
      $fatal(1, "no trials ran");
    end else if (failures != 0) begin
      $display("RESET-SKEW FAIL %0d of %0d trials", failures, trials);
      $fatal(1, "reset skew failures");
    end
    $display("RESET-SKEW PASS %0d trials", trials);
    $finish;
  end

  // A trial that hangs cannot be decided.
  initial begin
    forever begin
      #1000.0;
      if ($realtime - trial_start > TRIAL_LIMIT) begin
        $display("FAIL trial %0d: time-out after %0.0f ns", trials, $realtime - trial_start);
        $display("RESET-SKEW FAIL %0d of %0d trials", failures + 1, trials);
        $fatal(1, "time-out");
      end
    end
  end

endmodule
