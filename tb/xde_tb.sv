// ==========================================================================
// xde_tb.sv : Bann-XDE self-checking top-level testbench
// ==========================================================================

`timescale 1ns/1ps

module xde_tb;
  import xde_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name      = "workload";
  string       inject         = "";
  int unsigned seed           = 1;
  bit          trace          = 1'b0;
  real         core_period    = 7.5;
  real         ring_period    = 20.0;
  real         ring_offset    = 3.1;
  int          latency_limit  = 15;
  int          interval_limit = 48;
  int          wait_limit     = 12;
  int          watchdog       = 1_000_000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    if (test_name == "ring" || test_name == "stalls" || test_name == "errors" ||
        test_name == "random" || test_name == "alarm")
      ring_period = 19.97;
    void'($value$plusargs("ring_ns=%f", ring_period));
    if (inject == "latency")
      latency_limit = 12;
    u_flash.period = core_period;
    u_ring.period  = ring_period;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_offset);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_rst_n       = 1'b0;
  logic         ring_rst_n       = 1'b0;
  logic         refill_req_valid = 1'b0;
  logic         refill_req_ready;
  logic [26:0]  refill_req_addr  = '0;
  logic         refill_rsp_valid;
  logic         refill_rsp_ready = 1'b0;
  logic [63:0]  refill_rsp_data;
  logic         refill_rsp_last;
  logic         refill_rsp_error;
  logic         flash_cmd_valid;
  logic         flash_cmd_ready;
  logic [26:0]  flash_cmd_addr;
  logic         flash_rd_valid;
  logic         flash_rd_ready;
  logic [31:0]  flash_rd_data;
  logic         key_valid        = 1'b0;
  logic [127:0] key_enc          = '0;
  logic [127:0] key_mac          = '0;
  logic         alarm            = 1'b0;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en          = 1'b0;
  logic         scan_mode        = 1'b0;
  logic [7:0]   scan_in          = 8'h00;
  logic [7:0]   scan_out;

  xde dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_addr  (refill_req_addr),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_data  (refill_rsp_data),
    .refill_rsp_last  (refill_rsp_last),
    .refill_rsp_error (refill_rsp_error),
    .flash_cmd_valid  (flash_cmd_valid),
    .flash_cmd_ready  (flash_cmd_ready),
    .flash_cmd_addr   (flash_cmd_addr),
    .flash_rd_valid   (flash_rd_valid),
    .flash_rd_ready   (flash_rd_ready),
    .flash_rd_data    (flash_rd_data),
    .key_valid        (key_valid),
    .key_enc          (key_enc),
    .key_mac          (key_mac),
    .alarm            (alarm),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  xde_flash_model u_flash (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .flash_cmd_valid (flash_cmd_valid),
    .flash_cmd_ready (flash_cmd_ready),
    .flash_cmd_addr  (flash_cmd_addr),
    .flash_rd_valid  (flash_rd_valid),
    .flash_rd_ready  (flash_rd_ready),
    .flash_rd_data   (flash_rd_data)
  );

  xde_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Images
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] key_enc;
    logic [127:0] key_mac;
    logic [63:0]  nonce;
    logic [26:0]  data_base;
    logic [26:0]  tag_base;
    logic [26:0]  first;
    int           count;
    logic [26:0]  extra_first;
    int           extra_count;
  } image_t;

  logic [31:0] params  [0:31];
  logic [31:0] plain_a [0:27791];
  logic [31:0] plain_b [0:27791];
  image_t      images  [2];

  initial begin
    build_sbox();
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/plain_a.hex", plain_a);
    $readmemh("tests/cases/plain_b.hex", plain_b);
    for (int image = 0; image < 2; image++) begin
      images[image].key_enc     = {params[16*image+0], params[16*image+1], params[16*image+2], params[16*image+3]};
      images[image].key_mac     = {params[16*image+4], params[16*image+5], params[16*image+6], params[16*image+7]};
      images[image].nonce       = {params[16*image+8], params[16*image+9]};
      images[image].data_base   = params[16*image+10][26:0];
      images[image].tag_base    = params[16*image+11][26:0];
      images[image].first       = params[16*image+12][26:0];
      images[image].count       = int'(params[16*image+13]);
      images[image].extra_first = params[16*image+14][26:0];
      images[image].extra_count = int'(params[16*image+15]);
    end
  end

  function automatic logic [31:0] plain_word(input int image, input int index);
    return (image == 0) ? plain_a[index] : plain_b[index];
  endfunction

  // The extra lines follow the main range in the plain files
  function automatic int line_index(input int image, input logic [26:0] line);
    if (line >= images[image].extra_first && line < images[image].extra_first + 27'(images[image].extra_count))
      return images[image].count + int'(line - images[image].extra_first);
    return int'(line) - int'(images[image].first);
  endfunction

  function automatic int line_status(input int image, input logic [26:0] line);
    return int'(plain_word(image, 9 * line_index(image, line) + 8));
  endfunction

  function automatic logic [3:0][63:0] line_beats(input int image, input logic [26:0] line);
    logic [3:0][63:0] beats;
    int base = 9 * line_index(image, line);
    for (int k = 0; k < 4; k++)
      beats[k] = {plain_word(image, base + 2*k + 1), plain_word(image, base + 2*k)};
    return beats;
  endfunction

  function automatic logic [26:0] data_block(input int image, input logic [26:0] line);
    return images[image].data_base + line;
  endfunction

  function automatic logic [26:0] tag_block(input int image, input logic [26:0] line);
    return images[image].tag_base + {2'b00, line[26:2]};
  endfunction

  // A line that verifies in both images, as does the line after it
  function automatic logic [26:0] good_line(input logic [26:0] line);
    while (line_status(0, line) != 0 || line_status(1, line) != 0 ||
           line_status(0, line + 1) != 0 || line_status(1, line + 1) != 0)
      line++;
    return line;
  endfunction

  // Plaintext of a line under any CTR key, from the ciphertext in flash
  function automatic logic [3:0][63:0] decrypt_beats(input int image, input logic [127:0] key,
                                                     input logic [26:0] line);
    logic [3:0][63:0] beats;
    logic [26:0]  block = data_block(image, line);
    int           word  = (int'(block) % WINDOW_BLOCKS) * 8;
    logic [127:0] text;
    for (int half = 0; half < 2; half++) begin
      text = words_to_block(u_flash.memory[word + 4*half], u_flash.memory[word + 4*half + 1],
                            u_flash.memory[word + 4*half + 2], u_flash.memory[word + 4*half + 3]);
      text ^= aes128_encrypt(key, counter_block(images[image].nonce, line, 32'(half)));
      beats[2*half]     = block_beat(text, 0);
      beats[2*half + 1] = block_beat(text, 1);
    end
    return beats;
  endfunction

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct {
    int               id;
    logic [26:0]      line;
    int               image;
    int               expect_kind;
    bit               expect_ok;
    int               offer;
    int               accept;
    int               beats;
    int               first_beat;
    bit               abort_hit;
    int               abort_start;
    int               abort_end;
    bit               measure;
    int               pass;
  } line_t;

  int     errors             = 0;
  int     cycle              = 0;
  bit     core_judge         = 1'b0;
  int     core_release_cycle = -1000;
  int     active_image       = -1;
  int     pending_image      = -1;
  int     port_key_image     = -1;
  int     held_key_image     = -1;
  int     commit_guard       = -1;
  int     current_pass       = 0;
  int     wait_exempt_until  = 0;
  bit     measure_lines      = 1'b1;

  line_t  offer_queue [$];
  logic [3:0][63:0] custom_beats [int];
  line_t  presented;
  bit     request_taken = 1'b0;
  line_t  inflight    [$];
  int     next_id     = 0;
  bit     abort_open  = 1'b0;
  bit     idle_seen   = 1'b0;
  int     accept_cycles [int];
  int     commit_response_core = 0;

  // Response port policy
  bit     rsp_hold        = 1'b0;
  int     rsp_percent     = 100;

  // Response and latency bookkeeping
  bit     rsp_valid_prev    = 1'b0;
  bit     rsp_transfer_prev = 1'b0;
  logic [63:0] rsp_data_prev = '0;
  logic   rsp_last_prev     = 1'b0;
  logic   rsp_error_prev    = 1'b0;
  int     beat_since        = 0;
  int     ready_low_last    = 0;
  int     last_retire_cycle = -1;
  int     latency_worst     = 0;
  int     latency_count     = 0;
  int     latency_required  [$];
  int     pass_beats        [$];

  // Flash bookkeeping
  logic [26:0] command_fifo [$];
  int          command_words = 0;
  int          burst_end     [int];
  logic [26:0] command_addr  [$];
  int          command_cycle [$];
  logic [26:0] raise_addr    [$];
  int          raise_cycle   [$];
  bit          cmd_valid_prev = 1'b0;
  bit          cmd_ready_prev = 1'b0;
  logic [26:0] cmd_addr_prev  = '0;
  int          flash_wait_run = 0;
  int          flash_wait_worst = 0;

  // Counters as the registers should hold them
  int unsigned lines_ok_count  = 0;
  int unsigned lines_err_count = 0;
  int unsigned tag_reads_count = 0;
  int          verified_total  = 0;
  int          error_total     = 0;

  // Alarm history
  bit alarm_1 = 1'b0;
  bit alarm_2 = 1'b0;

  // Port trace
  logic [113:0] trace_out_prev = '0;
  logic [341:0] trace_in_prev  = '0;
  bit           trace_started  = 1'b0;

  int unsigned random_state = 32'h2545_F491;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge core_rst_n)
    core_release_cycle = cycle;

  initial begin
    repeat (3) @(posedge core_clk);
    core_judge = 1'b1;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    u_ring.judging = 1'b1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  function automatic void resolve(ref line_t line);
    case (line.expect_kind)
      EXPECT_FILE: begin
        line.expect_ok = (line_status(line.image, line.line) == 0) && (held_key_image == line.image);
        if (held_key_image != line.image)
          line.measure = 1'b0;
      end
      EXPECT_ERROR: begin
        line.expect_ok = 1'b0;
        line.measure   = 1'b0;
      end
      default:
        line.expect_ok = 1'b1;
    endcase
  endfunction

  function automatic void accept_request();
    line_t line = presented;
    line.accept = cycle;
    line.beats  = 0;
    line.first_beat = -1;
    line.abort_hit  = abort_open;
    line.abort_start = cycle;
    line.abort_end   = -1;
    resolve(line);
    if (commit_guard >= 0 && cycle < commit_guard)
      fail($sformatf("request for line %h accepted %0d cycles before the commit clear can end",
                     line.line, commit_guard - cycle));
    accept_cycles[line.id] = cycle;
    inflight.push_back(line);
  endfunction

  function automatic void abort_begin();
    abort_open = 1'b1;
    foreach (inflight[i]) begin
      if (!inflight[i].abort_hit) begin
        inflight[i].abort_hit   = 1'b1;
        inflight[i].abort_start = cycle;
      end
      inflight[i].abort_end = -1;
    end
  endfunction

  function automatic void abort_finish();
    abort_open = 1'b0;
    foreach (inflight[i])
      if (inflight[i].abort_hit && inflight[i].abort_end < 0)
        inflight[i].abort_end = cycle;
  endfunction

  function automatic void measure_latency();
    line_t line = inflight[0];
    logic [26:0] block;
    int          last_word;
    int          latency;
    if (!line.measure || line.abort_hit || line.image < 0)
      return;
    block = data_block(line.image, line.line);
    if (!burst_end.exists(int'(block)))
      return;
    last_word = burst_end[int'(block)];
    if (last_word < line.accept || ready_low_last >= last_word || last_retire_cycle > last_word)
      return;
    latency = cycle - last_word;
    latency_count++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > latency_limit)
      fail($sformatf("line %h first beat %0d cycles after its last flash word (limit %0d)",
                     line.line, latency, latency_limit));
    foreach (latency_required[i])
      if (latency_required[i] == line.id)
        latency_required.delete(i);
  endfunction

  function automatic void retire_line();
    line_t line = inflight.pop_front();
    last_retire_cycle = cycle;
    if (line.pass == 2)
      pass_beats.push_back(line.first_beat);
  endfunction

  function automatic void take_beat();
    line_t            line = inflight[0];
    string            name = $sformatf("line %h (request %0d)", line.line, line.id);
    logic [3:0][63:0] expected;
    if (line.expect_kind == EXPECT_DATA)
      expected = custom_beats[line.id];
    else if (line.expect_ok)
      expected = line_beats(line.image, line.line);
    if (refill_rsp_error) begin
      if (!refill_rsp_last)
        fail($sformatf("%s error beat without refill_rsp_last", name));
      if (line.expect_ok && !line.abort_hit)
        fail($sformatf("%s returned an error beat, four verified beats expected", name));
      else if (line.expect_ok && beat_since < line.abort_start)
        fail($sformatf("%s error beat presented before the abort", name));
      lines_err_count++;
      error_total++;
      retire_line();
    end else begin
      if (!line.expect_ok)
        fail($sformatf("%s returned verified beat %0d, one error beat expected", name, line.beats));
      else if (refill_rsp_data !== expected[line.beats])
        fail($sformatf("%s beat %0d data %h, expected %h", name, line.beats, refill_rsp_data,
                       expected[line.beats]));
      if (refill_rsp_last !== (line.beats == 3))
        fail($sformatf("%s beat %0d has refill_rsp_last %b", name, line.beats, refill_rsp_last));
      if (line.abort_hit && line.abort_end >= 0 && beat_since > line.abort_end)
        fail($sformatf("%s beat %0d presented after the abort", name, line.beats));
      inflight[0].beats++;
      if (inflight[0].beats == 4 || refill_rsp_last) begin
        if (inflight[0].beats == 4) begin
          lines_ok_count++;
          verified_total++;
        end
        retire_line();
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drive phase
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    #(0.75 * core_period);

    // Refill request
    if (!core_rst_n) begin
      refill_req_valid = 1'b0;
      request_taken    = 1'b0;
    end else begin
      if (request_taken) begin
        refill_req_valid = 1'b0;
        request_taken    = 1'b0;
      end
      if (!refill_req_valid && offer_queue.size() != 0 && offer_queue[0].offer <= cycle) begin
        presented        = offer_queue.pop_front();
        refill_req_valid = 1'b1;
        refill_req_addr  = presented.line;
      end
      if (refill_req_valid && refill_req_ready) begin
        request_taken = 1'b1;
        accept_request();
      end
    end

    // Refill response
    refill_rsp_ready = !rsp_hold && (rsp_percent >= 100 || int'(next_random() % 100) < rsp_percent);
  end

  // --------------------------------------------------------------------------
  // Check phase
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    #(0.875 * core_period);
    if (cycle > watchdog) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
    if (core_judge)
      check_cycle();
  end

  function automatic void check_cycle();
    bit in_reset   = !core_rst_n || cycle - core_release_cycle < 3;
    bit rsp_moved  = refill_rsp_valid && refill_rsp_ready;
    bit new_beat   = refill_rsp_valid && (!rsp_valid_prev || rsp_transfer_prev);

    // Core reset clears the block, the flash controller and the cache
    if (!core_rst_n) begin
      inflight.delete();
      command_fifo.delete();
      command_words   = 0;
      lines_ok_count  = 0;
      lines_err_count = 0;
      tag_reads_count = 0;
      abort_open      = 1'b0;
      active_image    = -1;
      held_key_image  = key_valid ? port_key_image : -1;
      wait_exempt_until = cycle + 600;
    end

    // No transfer while the core domain is in reset
    if (in_reset && (refill_req_ready || refill_rsp_valid || flash_cmd_valid || flash_rd_ready))
      fail($sformatf("port active during core reset: req_ready %b rsp_valid %b cmd_valid %b rd_ready %b",
                     refill_req_ready, refill_rsp_valid, flash_cmd_valid, flash_rd_ready));
    if (refill_req_ready && cycle - core_release_cycle <= CLEAR_CYCLES)
      fail($sformatf("refill_req_ready high %0d cycles after the core reset release, before the clear ends",
                     cycle - core_release_cycle));

    // Alarm: ready is low two cycles after alarm
    if (alarm_2 && refill_req_ready)
      fail("refill_req_ready high two cycles after alarm");
    alarm_2 = alarm_1;
    alarm_1 = alarm;

    // Valid and ready rules on the outputs
    if (core_rst_n && !in_reset) begin
      if (rsp_valid_prev && !rsp_transfer_prev &&
          (!refill_rsp_valid || refill_rsp_data !== rsp_data_prev ||
           refill_rsp_last !== rsp_last_prev || refill_rsp_error !== rsp_error_prev))
        fail("refill response changed while valid and not ready");
      if (cmd_valid_prev && !cmd_ready_prev && (!flash_cmd_valid || flash_cmd_addr !== cmd_addr_prev))
        fail("flash command changed while valid and not ready");
    end

    // Data is zero unless a verified beat is presented
    if ((!refill_rsp_valid || refill_rsp_error) && refill_rsp_data !== 64'h0)
      fail($sformatf("refill_rsp_data %h while valid %b error %b", refill_rsp_data,
                     refill_rsp_valid, refill_rsp_error));

    // Flags are low between beats
    if (!refill_rsp_valid && (refill_rsp_last !== 1'b0 || refill_rsp_error !== 1'b0))
      fail($sformatf("refill_rsp_last %b and refill_rsp_error %b while refill_rsp_valid is low",
                     refill_rsp_last, refill_rsp_error));

    if (inflight.size() == 0)
      idle_seen = 1'b1;

    // Response beats
    if (!refill_rsp_ready)
      ready_low_last = cycle;
    if (new_beat)
      beat_since = cycle;
    if (refill_rsp_valid && core_rst_n) begin
      if (inflight.size() == 0) begin
        if (new_beat)
          fail($sformatf("response beat with no request outstanding (data %h error %b)",
                         refill_rsp_data, refill_rsp_error));
      end else begin
        if (inflight[0].first_beat < 0) begin
          inflight[0].first_beat = cycle;
          measure_latency();
        end
        if (rsp_moved)
          take_beat();
      end
    end
    rsp_valid_prev    = refill_rsp_valid;
    rsp_transfer_prev = rsp_moved;
    rsp_data_prev     = refill_rsp_data;
    rsp_last_prev     = refill_rsp_last;
    rsp_error_prev    = refill_rsp_error;

    // Flash commands and words
    if (core_rst_n) begin
      if (flash_cmd_valid && (!cmd_valid_prev || cmd_ready_prev)) begin
        raise_addr.push_back(flash_cmd_addr);
        raise_cycle.push_back(cycle);
      end
      if (flash_cmd_valid && flash_cmd_ready) begin
        command_fifo.push_back(flash_cmd_addr);
        command_addr.push_back(flash_cmd_addr);
        command_cycle.push_back(cycle);
        if (active_image >= 0 && is_tag_block(active_image, flash_cmd_addr))
          tag_reads_count++;
      end
      if (flash_rd_valid && flash_rd_ready && command_fifo.size() != 0) begin
        command_words++;
        if (command_words == 8) begin
          burst_end[int'(command_fifo.pop_front())] = cycle;
          command_words = 0;
        end
      end
      if (flash_rd_valid && !flash_rd_ready) begin
        flash_wait_run++;
        if (cycle >= wait_exempt_until && held_key_image >= 0 && flash_wait_run > flash_wait_worst)
          flash_wait_worst = flash_wait_run;
      end else begin
        flash_wait_run = 0;
      end
    end
    cmd_valid_prev = flash_cmd_valid;
    cmd_ready_prev = flash_cmd_ready;
    cmd_addr_prev  = flash_cmd_addr;

    // Port trace
    if (trace)
      trace_cycle();
  endfunction

  function automatic bit is_tag_block(input int image, input logic [26:0] block);
    logic [26:0] offset = block - images[image].tag_base;
    return (offset >= (images[image].first >> 2) &&
            offset < ((images[image].first + 27'(images[image].count)) >> 2)) ||
           (offset >= (images[image].extra_first >> 2) &&
            offset < ((images[image].extra_first + 27'(images[image].extra_count)) >> 2));
  endfunction

  function automatic void trace_cycle();
    logic [113:0] outputs = {refill_req_ready, refill_rsp_valid, refill_rsp_data, refill_rsp_last,
                             refill_rsp_error, flash_cmd_valid, flash_cmd_addr, flash_rd_ready,
                             ring_out_valid, ring_out_data, scan_out};
    logic [341:0] inputs  = {core_rst_n, ring_rst_n, refill_req_valid, refill_req_addr, refill_rsp_ready,
                             flash_cmd_ready, flash_rd_valid, flash_rd_data, key_valid, key_enc, key_mac,
                             alarm, ring_in_valid, ring_in_data, scan_en, scan_mode, scan_in};
    if (!u_ring.judging)
      return;
    if (!trace_started || outputs !== trace_out_prev || inputs !== trace_in_prev)
      $display("TRACE %0d %h %h", cycle, outputs, inputs);
    trace_started  = 1'b1;
    trace_out_prev = outputs;
    trace_in_prev  = inputs;
  endfunction

  // Response data check as a concurrent assertion too
  a_rsp_data_zero: assert property (@(posedge core_clk) disable iff (!core_judge)
                                    (!refill_rsp_valid || refill_rsp_error) |-> refill_rsp_data == 64'h0)
    else begin
      errors++;
      $display("ERROR assertion a_rsp_data_zero failed at cycle %0d", cycle);
    end

  a_rsp_flags_idle: assert property (@(posedge core_clk) disable iff (!core_judge)
                                     !refill_rsp_valid |-> !refill_rsp_last && !refill_rsp_error)
    else begin
      errors++;
      $display("ERROR assertion a_rsp_flags_idle failed at cycle %0d", cycle);
    end

  // --------------------------------------------------------------------------
  // Core-side steps
  // --------------------------------------------------------------------------

  // Tests act a quarter into the cycle; drivers act at three quarters
  task automatic tick(input int count = 1);
    repeat (count) @(posedge core_clk);
    #(0.25 * core_period);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      tick();
  endtask

  task automatic align(input int modulus);
    tick();
    while (cycle % modulus != 0)
      tick();
  endtask

  function automatic void offer(input logic [26:0] line, input int at = -1,
                                input int kind = EXPECT_FILE, input int image = -2);
    line_t request = '{default: 0};
    request.id          = next_id++;
    request.line        = line;
    request.image       = (image == -2) ? active_image : image;
    request.expect_kind = kind;
    request.offer       = (at < 0) ? cycle : at;
    request.measure     = measure_lines;
    request.pass        = current_pass;
    offer_queue.push_back(request);
  endfunction

  function automatic bit idle();
    return offer_queue.size() == 0 && !refill_req_valid && inflight.size() == 0;
  endfunction

  task automatic wait_idle(input int timeout = 20000);
    int start = cycle;
    while (!idle() && cycle - start < timeout)
      tick();
    if (!idle()) begin
      fail($sformatf("%0d lines still outstanding after %0d cycles", inflight.size() + offer_queue.size(),
                     timeout));
      offer_queue.delete();
      inflight.delete();
    end
  endtask

  task automatic wait_first_beat(input int id, output int first, input int timeout = 5000);
    int start = cycle;
    first = -1;
    while (first < 0 && cycle - start < timeout) begin
      foreach (inflight[i])
        if (inflight[i].id == id && inflight[i].first_beat >= 0)
          first = inflight[i].first_beat;
      if (first < 0)
        tick();
    end
    if (first < 0)
      fail($sformatf("request %0d presented no beat within %0d cycles", id, timeout));
  endtask

  function automatic int count_commands(input logic [26:0] block, input int since);
    int count = 0;
    foreach (command_addr[i])
      if (command_addr[i] == block && command_cycle[i] >= since)
        count++;
    return count;
  endfunction

  // Commands first presented after a cycle, whether taken or not
  function automatic int count_raised(input logic [26:0] block, input int after);
    int count = 0;
    foreach (raise_addr[i])
      if (raise_addr[i] == block && raise_cycle[i] > after)
        count++;
    return count;
  endfunction

  task automatic wait_command(input logic [26:0] block, input int since, input int timeout = 2000);
    int start = cycle;
    while (count_commands(block, since) == 0 && cycle - start < timeout)
      tick();
    if (count_commands(block, since) == 0)
      fail($sformatf("no flash command for block %h within %0d cycles", block, timeout));
  endtask

  // --------------------------------------------------------------------------
  // Key sideband
  // --------------------------------------------------------------------------

  function automatic void key_port(input int image);
    port_key_image = image;
    key_enc        = images[image].key_enc;
    key_mac        = images[image].key_mac;
  endfunction

  task automatic key_rise(input int image);
    key_port(image);
    key_valid = 1'b1;
    if (held_key_image < 0)
      held_key_image = image;
  endtask

  // The abort window stays open for six cycles because the fall may reach
  // the lines in flight a few cycles late.
  task automatic key_fall();
    abort_begin();
    key_valid         = 1'b0;
    held_key_image    = -1;
    wait_exempt_until = cycle + 400;
    fork
      begin
        tick(6);
        abort_finish();
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Ring accesses
  // --------------------------------------------------------------------------

  int ring_last_core     = 0;
  int ring_response_core = 0;

  // One process performs every ring access, so the access code is built once
  bit          server_request = 1'b0;
  bit          server_done    = 1'b0;
  bit          server_write   = 1'b0;
  logic [7:0]  server_index   = 8'h00;
  logic [31:0] server_wdata   = '0;
  int          server_timeout = 80;
  int          server_status  = RING_NONE;
  logic [31:0] server_rdata   = '0;

  initial forever begin
    logic [47:0] request;
    logic [47:0] response;
    int          seen;
    int          first;
    int          found;
    wait (server_request);
    request = {server_wdata, server_index, 1'b1, server_write, NODE_ID};
    seen    = u_ring.frame_length.size();
    u_ring.send(request, 6, first);

    // The last byte left one ring cycle, under three core cycles, before
    // the send returned.
    ring_last_core = cycle - 3;
    u_ring.wait_frame(seen, server_timeout, found);
    ring_response_core = cycle;
    server_rdata  = '0;
    server_status = RING_NONE;
    if (found >= 0) begin
      response      = u_ring.frame_bytes[found];
      server_status = RING_BAD;
      if (u_ring.frame_length[found] != 6)
        $display("NOTE cycle %0d: ring response cut after %0d bytes", cycle, u_ring.frame_length[found]);
      else if (response[7] || response[5:0] != NODE_ID || response[15:8] != server_index)
        fail($sformatf("ring response header %h index %h to %s of index %h", response[7:0], response[15:8],
                       server_write ? "write" : "read", server_index));
      else if ((response[6] || server_write) && response[47:16] != 32'h0)
        fail($sformatf("ring response data %h with error %b for %s", response[47:16], response[6],
                       server_write ? "write" : "read"));
      else begin
        server_status = response[6] ? RING_ERROR : RING_OK;
        server_rdata  = response[47:16];
      end
    end
    server_request = 1'b0;
    server_done    = 1'b1;
  end

  task automatic ring_access(input bit write, input logic [7:0] index, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata, input int timeout = 80);
    server_write   = write;
    server_index   = index;
    server_wdata   = wdata;
    server_timeout = timeout;
    server_done    = 1'b0;
    server_request = 1'b1;
    wait (server_done);
    status = server_status;
    rdata  = server_rdata;
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] data);
    int          status;
    logic [31:0] rdata;
    ring_access(1'b1, index, data, status, rdata);
    if (status != RING_OK)
      fail($sformatf("ring write of %h to index %h ended with status %0d", data, index, status));
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] data);
    int status;
    ring_access(1'b0, index, 32'h0, status, data);
    if (status != RING_OK)
      fail($sformatf("ring read of index %h ended with status %0d", index, status));
  endtask

  task automatic ring_expect(input logic [7:0] index, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic write_shadows(input int image);
    ring_write(REG_DATA_BASE, {5'b0, images[image].data_base});
    ring_write(REG_TAG_BASE, {5'b0, images[image].tag_base});
    ring_write(REG_NONCE_LO, images[image].nonce[31:0]);
    ring_write(REG_NONCE_HI, images[image].nonce[63:32]);
    pending_image = image;
  endtask

  // The commit acts between the last byte of its frame and its response, so
  // lines in flight in that window may end either way.
  task automatic commit();
    abort_begin();
    ring_write(REG_COMMIT, 32'h1);
    commit_guard         = ring_last_core + CLEAR_CYCLES;
    commit_response_core = ring_response_core;
    wait_exempt_until = cycle + 600;
    active_image      = pending_image;
    tick(4);
    abort_finish();
  endtask

  task automatic load_image(input int image);
    write_shadows(image);
    commit();
  endtask

  task automatic check_counters();
    ring_expect(REG_LINES_OK, lines_ok_count, "LINES_OK");
    ring_expect(REG_LINES_ERR, lines_err_count, "LINES_ERR");
    ring_expect(REG_TAG_READS, tag_reads_count, "TAG_READS");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic bring_up(input int image, input bit with_key = 1'b1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tick(12);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tick(30);
    load_image(image);
    if (with_key)
      key_rise(image);
  endtask

  // Reloads the image after a core reset, whose registers start from zero
  task automatic restore_after_core_reset(input int image);
    tick(30);
    load_image(image);
  endtask

  // --------------------------------------------------------------------------
  // Start-up checks
  // --------------------------------------------------------------------------

  task automatic self_check();
    logic [3:0][63:0] beats;
    logic [26:0]      line = good_line(27'h0C00);
    if (aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      fail("bench AES-128 fails the known answer of the AES standard");
    beats = decrypt_beats(0, images[0].key_enc, line);
    if (beats !== line_beats(0, line))
      fail($sformatf("bench decryption of line %h disagrees with the expected plaintext", line));
    if (images[0].count != 3072 || images[0].first != 27'h0C00)
      fail("unexpected line range in tests/cases/params.hex");
    if (images[0].extra_count != 16 || images[0].extra_first != 27'h1B00)
      fail("unexpected extra line range in tests/cases/params.hex");
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [26:0] start = 27'h0C00;
    int          lines = 128;
    real         interval;

    bring_up(0);

    // Warm-up pass, starting with the first line after reset
    current_pass = 1;
    latency_required.push_back(next_id);
    for (int i = 0; i < lines; i++)
      offer(start + 27'(i));
    wait_idle();

    // Measured pass over the same lines, all tag hits
    current_pass = 2;
    for (int i = 0; i < lines; i++)
      offer(start + 27'(i));
    wait_idle();

    // Cold line in the last slot of its tag group
    current_pass = 3;
    latency_required.push_back(next_id);
    for (int i = 0; i < 4; i++)
      offer(27'h1203 + 27'(i));
    wait_idle();
    check_counters();

    // The first line of the pass follows a jump, so the mean starts at the second
    if (pass_beats.size() != lines) begin
      fail($sformatf("measured pass returned %0d lines, expected %0d", pass_beats.size(), lines));
      interval = 0.0;
    end else begin
      interval = real'(pass_beats[lines-1] - pass_beats[1]) / real'(lines - 2);
    end
    $display("FIGURE line_interval_cycles %0.2f", interval);
    $display("FIGURE verdict_latency_cycles %0d", latency_worst);
    if (interval > real'(interval_limit))
      fail($sformatf("line interval %0.2f cycles exceeds %0d", interval, interval_limit));
  endtask

  // --------------------------------------------------------------------------
  // Test: tag misses and eviction
  // --------------------------------------------------------------------------

  task automatic test_misses();
    logic [26:0] set_lines [$] = '{27'h0C13, 27'h1013, 27'h1413, 27'h0C12, 27'h1011, 27'h1410,
                                   27'h0C13, 27'h1012, 27'h1413, 27'h0C10};
    int evict_groups [$] = '{3, 4, 3, 5, 6, 4, 6, 3, 5, 4};
    int evict_reads  [$] = '{1, 1, 0, 1, 1, 1, 0, 1, 1, 1};
    logic [26:0] line;
    int since;
    int count;

    bring_up(0);

    // Cold sequential lines of one group read the group once
    since = cycle;
    for (int i = 0; i < 4; i++)
      offer(27'h1000 + 27'(i));
    wait_idle();
    tick(200);
    count = count_commands(tag_block(0, 27'h1000), since);
    if (count != 1)
      fail($sformatf("cold lines 1000 to 1003 issued %0d tag-group commands for group 400, expected 1", count));
    for (int i = 0; i < 4; i++) begin
      count = count_commands(data_block(0, 27'h1000 + 27'(i)), since);
      if (count != 1)
        fail($sformatf("line %h read %0d times, expected once", 27'h1000 + 27'(i), count));
    end

    // Three groups of one set, one line at a time
    foreach (set_lines[i]) begin
      offer(set_lines[i]);
      wait_idle();
      tick(120);
    end

    // The same groups with two requests outstanding
    for (int round = 0; round < 3; round++)
      for (int group = 0; group < 3; group++)
        offer(27'h0C50 + 27'(1024 * group) + 27'(round));
    wait_idle();

    // Misses while the previous response is still pending
    for (int i = 0; i < 6; i++)
      offer(27'h0CA0 + 27'(1024 * (i % 3)) + 27'(4 * i + 3));
    wait_idle();
    tick(200);

    // Hits in the second way of a set, on every line of the group
    offer(27'h0D40);
    wait_idle();
    tick(120);
    offer(27'h1140);
    wait_idle();
    tick(120);
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 4; i++)
        offer(27'h1140 + 27'(i));
    wait_idle();
    tick(120);

    // A lookup that starts in each cycle of a tag fill of another group
    for (int delay = 20; delay <= 80; delay++) begin
      line  = 27'h1500 + 27'(8 * (delay - 20));
      since = cycle;
      offer(line);
      wait_command(tag_block(0, line), since);
      offer(27'h1000 + 27'(delay % 3), cycle + delay);
      wait_idle();
      tick(100);
    end

    // Four groups in set C0, one line at a time. No group comes back after
    // exactly two others, so every step hits or misses alike with two ways
    // or three, while another victim or rank order with three ways changes
    // a count.
    foreach (evict_groups[i]) begin
      line  = 27'(1024 * evict_groups[i]) + 27'h0300 + 27'(i % 3);
      since = cycle;
      offer(line);
      wait_idle();
      tick(120);
      count = count_commands(tag_block(0, line), since);
      if (count != evict_reads[i])
        fail($sformatf("eviction step %0d, line %h issued %0d tag-group commands for group %h, expected %0d",
                       i, line, count, line >> 2, evict_reads[i]));
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: failing lines
  // --------------------------------------------------------------------------

  task automatic test_errors();
    logic [26:0] bad_text = 27'h0C25;
    logic [26:0] bad_tag  = 27'h0C2D;
    int          id;
    int          first;

    bring_up(0);
    if (line_status(0, bad_text) != 1 || line_status(0, bad_tag) != 2)
      fail("tests/cases does not mark lines 0C25 and 0C2D as failing");

    // Cold, one at a time
    offer(bad_text);
    wait_idle();
    offer(bad_tag);
    wait_idle();

    // Warm stream through both
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < 16; i++)
        offer(27'h0C20 + 27'(i));
    wait_idle();

    // Error beat held by a response stall
    rsp_hold = 1'b1;
    id = next_id;
    offer(bad_tag);
    offer(bad_tag + 1);
    wait_first_beat(id, first);
    tick(30);
    rsp_hold = 1'b0;
    wait_idle();

    // Failing line taken over from the prefetch, and failing lines back to back
    offer(27'h0C64);
    wait_idle();
    tick(100);
    offer(27'h0C65);
    offer(27'h0C6D);
    offer(27'h0CA5);
    offer(27'h0CAD);
    wait_idle();

    // Random response stalls around failing lines
    rsp_percent = 40;
    for (int i = 0; i < 24; i++)
      offer(27'h0CE0 + 27'(i));
    wait_idle();
    rsp_percent = 100;
    check_counters();

    // Failing lines of image B
    load_image(1);
    key_fall();
    tick(10);
    key_rise(1);
    for (int i = 0; i < 4; i++) begin
      offer(27'h1025 + 27'(i * 8));
      offer(27'h1024 + 27'(i * 8));
    end
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: response stalls and flash gaps
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    logic [26:0] line;
    int          id;
    int          first;

    bring_up(0);
    for (int i = 0; i < 64; i++)
      offer(27'h0D00 + 27'(i));
    wait_idle();

    // Two outstanding lines stalled while the prefetch writes the same bank
    for (int stall = 40; stall <= 100; stall++) begin
      line = good_line(27'h0D00 + 27'((stall * 3) % 56));
      rsp_hold = 1'b1;
      id = next_id;
      offer(line);
      offer(line + 1);
      wait_first_beat(id, first);
      wait_until(first + stall);
      rsp_hold = 1'b0;
      wait_idle();
    end

    // Ready toggling between beats
    rsp_percent = 50;
    for (int i = 0; i < 32; i++)
      offer(27'h0D00 + 27'(i));
    wait_idle();

    // Flash words as fast as the block takes them, so that the ciphertext
    // registers wait for the MAC. Words then wait longer than the bound, and
    // latency is not measured.
    u_flash.word_interval = 1;
    measure_lines     = 1'b0;
    wait_exempt_until = watchdog;
    for (int i = 0; i < 24; i++)
      offer(27'h0D00 + 27'(i));
    wait_idle();
    for (int i = 0; i < 12; i++)
      offer(27'h0D00 + 27'(5 * i));
    wait_idle();
    tick(200);
    u_flash.word_interval = 6;
    measure_lines     = 1'b1;
    wait_exempt_until = cycle + 400;

    // Flash command and word gaps with random stalls and jumps
    u_flash.gap_percent  = 30;
    u_flash.random_state = seed * 32'h9E37_79B9 + 1;
    rsp_percent = 70;
    line = 27'h0E00;
    for (int i = 0; i < 64; i++) begin
      line = (next_random() % 4 == 0) ? 27'h0C00 + 27'(random_range(0, 2000)) : line + 1;
      offer(line);
      while (offer_queue.size() > 2)
        tick();
    end
    wait_idle();
    u_flash.gap_percent = 0;
    rsp_percent = 100;
    tick(300);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: prefetch
  // --------------------------------------------------------------------------

  task automatic expect_reads(input logic [26:0] line, input int since, input int expected, input string what);
    int count = count_commands(data_block(active_image, line), since);
    if (count != expected)
      fail($sformatf("line %h read %0d times, expected %0d (%s)", line, count, expected, what));
  endtask

  task automatic test_prefetch();
    logic [26:0] line;
    int          since;
    int          id;
    int          first;

    bring_up(0);

    // Takeover of a completed prefetch
    line = 27'h0E00;
    since = cycle;
    offer(line);
    wait_idle();
    tick(150);
    offer(line + 1);
    wait_idle();
    tick(150);
    expect_reads(line + 1, since, 1, "prefetch taken over");
    expect_reads(line + 2, since, 1, "prefetch after a takeover");

    // Takeover while the prefetch burst is in flight
    line = 27'h0E40;
    since = cycle;
    id = next_id;
    offer(line);
    wait_first_beat(id, first);
    offer(line + 1);
    wait_idle();
    tick(150);
    expect_reads(line + 1, since, 1, "prefetch in flight taken over");

    // Takeover of a prefetch whose own group is still filling
    line = 27'h0EC3;
    since = cycle;
    id = next_id;
    offer(line);
    wait_first_beat(id, first);
    offer(line + 1);
    wait_idle();
    tick(150);
    expect_reads(line + 1, since, 1, "prefetch into the next group");
    if (count_commands(tag_block(0, line + 1), since) != 1)
      fail("the group of a prefetched line was not read exactly once");

    // Another line discards the prefetch in flight
    line = 27'h0E80;
    since = cycle;
    id = next_id;
    offer(line);
    wait_first_beat(id, first);
    offer(27'h0F10);
    wait_idle();
    tick(150);
    offer(line + 1);
    wait_idle();
    expect_reads(line + 1, since, 2, "discarded prefetch read again");

    // Discard as soon as the first request is taken
    offer(27'h0F80);
    offer(27'h0FC0);
    offer(27'h0F81);
    wait_idle();

    // Two requests for one line
    offer(27'h1040);
    offer(27'h1040);
    wait_idle();
    offer(27'h1041);
    offer(27'h1041);
    offer(27'h1042);
    wait_idle();

    // A request for another line abandons a prefetch before its data command.
    // The prefetched line is in a cold group and differs from the request in
    // bit 2 alone.
    for (int delay = 0; delay < 12; delay++) begin
      line = 27'h1600 + 27'(8 * delay);
      offer(line);
      wait_idle();
      tick(150);
      since = cycle;
      offer(line + 3);
      wait_command(data_block(0, line + 3), since);
      id = next_id;
      offer(line, cycle + delay);
      wait_idle();
      tick(150);
      if (accept_cycles.exists(id) && count_raised(data_block(0, line + 4), accept_cycles[id] + 2) != 0)
        fail($sformatf("abandoned prefetch of line %h raised its data command after request %0d for line %h",
                       line + 4, id, line));
    end

    // PREFETCH_EN off
    ring_write(REG_CTRL, 32'h0);
    ring_expect(REG_CTRL, 32'h0, "CTRL");
    tick(20);
    line = 27'h1100;
    since = cycle;
    offer(line);
    wait_idle();
    tick(200);
    expect_reads(line + 1, since, 0, "PREFETCH_EN 0");
    offer(line + 1);
    wait_idle();
    tick(200);
    expect_reads(line + 1, since, 1, "demand read with PREFETCH_EN 0");
    expect_reads(line + 2, since, 0, "PREFETCH_EN 0");

    // PREFETCH_EN on again
    ring_write(REG_CTRL, 32'h1);
    ring_expect(REG_CTRL, 32'h1, "CTRL");
    tick(20);
    since = cycle;
    offer(line + 8);
    wait_idle();
    tick(200);
    expect_reads(line + 9, since, 1, "PREFETCH_EN 1");
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: ring node
  // --------------------------------------------------------------------------

  task automatic forward_check(input logic [47:0] frame, input string name);
    int seen;
    int first;
    logic [8:0] observed;
    u_ring.logging = 1'b1;
    seen = u_ring.frame_length.size();
    u_ring.send(frame, 6, first);
    repeat (40) @(posedge ring_clk);
    for (int i = -1; i <= 6; i++) begin
      observed = u_ring.out_log.exists(first + 1 + i) ? u_ring.out_log[first + 1 + i] : 9'h0;
      if (i < 0 || i == 6) begin
        if (observed[8])
          fail($sformatf("%s: ring_out_valid high in ring cycle %0d around the forwarded frame", name, i));
      end else if (observed !== {1'b1, frame[8*i +: 8]}) begin
        fail($sformatf("%s: forwarded byte %0d is %h, expected %h one ring cycle after the input", name, i,
                       observed, {1'b1, frame[8*i +: 8]}));
      end
    end
    if (u_ring.frame_length.size() != seen + 1)
      fail($sformatf("%s: %0d frames on ring_out, expected the forwarded frame alone", name,
                     u_ring.frame_length.size() - seen));
    u_ring.logging = 1'b0;
    u_ring.in_log.delete();
    u_ring.out_log.delete();
  endtask

  task automatic test_ring();
    logic [7:0]  unmapped [$] = '{8'h0B, 8'h0C, 8'h1F, 8'h3F, 8'h40, 8'h80, 8'hFF};
    logic [5:0]  others   [$] = '{6'h00, 6'h20, 6'h22, 6'h3F, 6'h01};
    logic [31:0] value;
    logic [31:0] low;
    int          status;
    int          seen;
    int          first;

    bring_up(0);
    tick(300);

    // Reset values and shadows
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CTRL, 32'h1, "CTRL");
    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS with a key held");
    ring_expect(REG_DATA_BASE, {5'b0, images[0].data_base}, "DATA_BASE");
    ring_expect(REG_TAG_BASE, {5'b0, images[0].tag_base}, "TAG_BASE");
    ring_expect(REG_NONCE_LO, images[0].nonce[31:0], "NONCE_LO");
    ring_expect(REG_NONCE_HI, images[0].nonce[63:32], "NONCE_HI");
    check_counters();

    // Read-write and read-only registers
    ring_write(REG_CTRL, 32'h0);
    ring_expect(REG_CTRL, 32'h0, "CTRL");
    ring_write(REG_CTRL, 32'h1);
    ring_expect(REG_CTRL, 32'h1, "CTRL");
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_LINES_OK, 32'hFFFF_FFFF);
    ring_write(REG_TAG_READS, 32'h1234_5678);
    check_counters();
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after a write");
    ring_write(REG_NONCE_HI, 32'hA5A5_0F0F);
    ring_expect(REG_NONCE_HI, 32'hA5A5_0F0F, "NONCE_HI shadow");
    ring_write(REG_NONCE_HI, images[0].nonce[63:32]);

    // Unmapped indexes
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 32'h0, status, value);
      if (status != RING_ERROR)
        fail($sformatf("read of unmapped index %h ended with status %0d, error expected", unmapped[i], status));
      ring_access(1'b1, unmapped[i], 32'hFFFF_FFFF, status, value);
      if (status != RING_ERROR)
        fail($sformatf("write of unmapped index %h ended with status %0d, error expected", unmapped[i], status));
    end

    // Counters and status during traffic
    for (int i = 0; i < 48; i++)
      offer(27'h0C80 + 27'(i));
    while (!idle()) begin
      low = lines_ok_count;
      ring_read(REG_LINES_OK, value);
      if (value < low || value > lines_ok_count)
        fail($sformatf("LINES_OK %0d outside %0d to %0d during traffic", value, low, lines_ok_count));
      low = lines_err_count;
      ring_read(REG_LINES_ERR, value);
      if (value < low || value > lines_err_count)
        fail($sformatf("LINES_ERR %0d outside %0d to %0d during traffic", value, low, lines_err_count));
      low = tag_reads_count;
      ring_read(REG_TAG_READS, value);
      if (value < low || value > tag_reads_count)
        fail($sformatf("TAG_READS %0d outside %0d to %0d during traffic", value, low, tag_reads_count));
      idle_seen = 1'b0;
      ring_read(REG_STATUS, value);
      if ((value & ~32'hF) != 0 || (value & 32'h3) != 32'h3)
        fail($sformatf("STATUS %h during traffic", value));
      if (!idle_seen && (value & STATUS_BUSY) == 0)
        fail($sformatf("STATUS %h without BUSY while lines were outstanding throughout the read", value));
      ring_expect(REG_ID, ID_VALUE, "ID during traffic");
    end
    wait_idle();
    check_counters();
    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS when idle");

    // Frames for other nodes and response frames pass unchanged
    foreach (others[i]) begin
      forward_check({32'hC0DE_0000 | 32'(i), REG_ID, 1'b1, 1'b0, others[i]}, $sformatf("read for node %h", others[i]));
      forward_check({32'h1357_9BDF, REG_CTRL, 1'b1, 1'b1, others[i]}, $sformatf("write for node %h", others[i]));
      forward_check({32'h0000_0001, REG_ID, 1'b0, 1'b0, others[i]}, $sformatf("response from node %h", others[i]));
    end
    forward_check({ID_VALUE, REG_ID, 1'b0, 1'b0, NODE_ID}, "response frame with the own node ID");
    forward_check({32'h0, 8'h33, 1'b0, 1'b1, NODE_ID}, "error response frame with the own node ID");
    ring_expect(REG_CTRL, 32'h1, "CTRL after forwarded writes");

    // Frames cut short are dropped
    for (int length = 1; length <= 5; length++) begin
      seen = u_ring.frame_length.size();
      u_ring.send({32'h0, REG_CTRL, 1'b1, 1'b1, NODE_ID}, length, first);
      repeat (60) @(posedge ring_clk);
      if (u_ring.frame_length.size() != seen)
        fail($sformatf("a request frame cut after %0d bytes was answered", length));
      ring_expect(REG_CTRL, 32'h1, "CTRL after a cut write");
    end

    // Status without a key
    key_fall();
    tick(20);
    ring_expect(REG_STATUS, 32'h0, "STATUS without a key");
    key_rise(0);
    tick(40);
    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after the key load");
    for (int i = 0; i < 8; i++)
      offer(27'h0C80 + 27'(i));
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: commit
  // --------------------------------------------------------------------------

  task automatic test_commit();
    int          last_offset = 215;
    int          base;
    int          start;
    logic [26:0] line;
    logic [31:0] value;

    bring_up(0);
    tick(300);

    // Status shows the clear that follows a commit
    write_shadows(0);
    commit();
    ring_read(REG_STATUS, value);
    if ((value & STATUS_CLEARING) == 0)
      fail($sformatf("STATUS %h right after a commit, CLEARING expected", value));
    wait_idle();
    tick(300);

    // Commit in each cycle of a cold line, its tag fill and its prefetch
    for (int offset = 0; offset <= last_offset; offset++) begin
      int next_image = 1 - active_image;
      write_shadows(next_image);
      line = good_line(27'h0C00 + 27'(8 * offset + offset % 4));
      align(8);
      base = cycle;
      offer(line, base + 1 + last_offset - offset);
      wait_until(base + 1 + last_offset);
      commit();

      start = cycle;
      while (inflight.size() != 0 && cycle - start < 400)
        tick();
      if (inflight.size() != 0)
        fail($sformatf("line %h still in flight %0d cycles after the commit", line, cycle - start));

      key_fall();
      tick(8);
      key_rise(next_image);

      // The group whose fill was in flight is read again under the new image
      offer(line);
      offer(line + 1);
      wait_idle();
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: key sideband
  // --------------------------------------------------------------------------

  task automatic test_key();
    logic [26:0]      line;
    logic [3:0][63:0] mixed;
    logic [31:0]      value;
    int               base;
    int               id;

    bring_up(0);
    tick(300);
    for (int i = 0; i < 32; i++)
      offer(27'h0C40 + 27'(i));
    wait_idle();

    // Requests in each cycle of the K1 derivation
    for (int delay = 0; delay <= 14; delay++) begin
      key_fall();
      tick(10);
      key_rise(0);
      offer(good_line(27'h0C40 + 27'(2 * delay)), cycle + delay);
      wait_idle();
    end

    // Key fall in mid-traffic, over the life of two lines
    for (int offset = 0; offset <= 200; offset += 3) begin
      line = 27'h0C40 + 27'(offset % 24);
      align(8);
      base = cycle;
      for (int i = 0; i < 8; i++)
        offer(line + 27'(i), base + 1);
      wait_until(base + 1 + offset);
      key_fall();
      wait_idle();
      for (int i = 0; i < 2; i++)
        offer(line + 27'(i));
      wait_idle();
      key_rise(0);
      for (int i = 0; i < 3; i++)
        offer(line + 27'(i));
      wait_idle();
    end

    // Key change with the next line's keystream already buffered
    line = good_line(27'h1300);
    offer(line);
    wait_idle();
    tick(300);
    key_fall();
    tick(10);
    key_enc        = images[1].key_enc;
    key_mac        = images[0].key_mac;
    port_key_image = 2;
    key_valid      = 1'b1;
    held_key_image = 2;
    mixed = decrypt_beats(0, images[1].key_enc, line + 1);
    if (mixed === line_beats(0, line + 1))
      fail("mixed-key plaintext equals the image plaintext");
    custom_beats[next_id] = mixed;
    offer(line + 1, -1, EXPECT_DATA, 0);
    wait_idle();
    key_fall();
    tick(10);
    key_rise(0);
    offer(line + 2);
    offer(line + 1);
    wait_idle();

    // Core reset alone in each cycle of a line, key_valid held high
    for (int offset = 0; offset <= 180; offset++) begin
      line = good_line(27'h1100 + 27'(4 * offset + offset % 4));
      align(8);
      base = cycle;
      offer(line, base + 1);
      wait_until(base + 1 + offset);
      pulse_resets(1'b1, 1'b0, 80.0);
      restore_after_core_reset(0);
      id = next_id;
      offer(line);
      wait_idle();
      check_first_after_clear(id);
    end

    // key_valid rising in each cycle of a core reset and of its clear
    key_fall();
    tick(10);
    for (int offset = 0; offset <= 11 + CLEAR_CYCLES + 6; offset++) begin
      base = cycle;
      fork
        pulse_resets(1'b1, 1'b0, 80.0);
      join_none
      wait_until(base + offset);
      key_rise(0);
      wait_until(base + 11 + CLEAR_CYCLES + 40);
      ring_read(REG_STATUS, value);
      if (value != (STATUS_KEY_HELD | STATUS_K1_READY))
        fail($sformatf("STATUS %h after key_valid rose %0d cycles into the reset", value, offset));
      if (offset % 16 == 0 || offset > CLEAR_CYCLES) begin
        restore_after_core_reset(0);
        offer(good_line(27'h0C00 + 27'(offset)));
        wait_idle();
      end
      key_fall();
      tick(4);
    end
    key_rise(0);
    tick(20);
  endtask

  // The request offered after the reload must be taken once the commit clear ends
  task automatic check_first_after_clear(input int id);
    if (!accept_cycles.exists(id))
      fail($sformatf("request %0d was never accepted", id));
    else if (accept_cycles[id] > commit_response_core + CLEAR_CYCLES + 8)
      fail($sformatf("request %0d accepted %0d cycles after the commit response, the clear lasts %0d",
                     id, accept_cycles[id] - commit_response_core, CLEAR_CYCLES));
  endtask

  // --------------------------------------------------------------------------
  // Test: alarm, base revision
  // --------------------------------------------------------------------------

  task automatic test_alarm();
    logic [26:0] line = 27'h0C00;
    int          base;

    bring_up(0);
    tick(300);
    for (int i = 0; i < 32; i++)
      offer(line + 27'(i));
    wait_idle();

    // One-cycle alarm, request offered in each cycle around it
    for (int offset = -6; offset <= 4; offset++) begin
      align(8);
      base = cycle + 10;
      offer(line + 27'(offset + 6), base + offset);
      wait_until(base);
      alarm = 1'b1;
      tick();
      alarm = 1'b0;
      wait_idle();
    end

    // Long alarm, two requests offered around its rise
    for (int offset = -6; offset <= 4; offset++) begin
      align(8);
      base = cycle + 10;
      offer(line + 27'(offset + 6), base + offset);
      offer(line + 27'(offset + 7), base + offset);
      wait_until(base);
      alarm = 1'b1;
      tick(40);
      alarm = 1'b0;
      wait_idle();
    end

    // Alarm over the life of two lines in flight
    for (int offset = 0; offset <= 150; offset += 3) begin
      align(8);
      base = cycle;
      offer(line + 27'(offset % 20), base + 1);
      offer(line + 27'(offset % 20 + 1), base + 1);
      wait_until(base + 1 + offset);
      alarm = 1'b1;
      tick(1 + offset % 5);
      alarm = 1'b0;
      wait_idle();
    end

    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after alarms");
    for (int i = 0; i < 16; i++)
      offer(line + 27'(40 + i));
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------

  int          background_status = 0;
  logic [31:0] background_data   = '0;
  bit          background_done   = 1'b0;

  task automatic background_access(input bit write, input logic [7:0] index, input logic [31:0] data);
    background_done = 1'b0;
    fork
      begin
        ring_access(write, index, data, background_status, background_data, 120);
        background_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_background();
    while (!background_done)
      @(posedge ring_clk);
    tick();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] expected_ctrl;
    int          base;
    int          error_answers = 0;
    int          status;
    int          seen;
    int          first;

    bring_up(0);
    tick(300);

    // Ring reset alone in mid-traffic
    for (int i = 0; i < 24; i++)
      offer(27'h0C00 + 27'(i));
    tick(300);
    pulse_resets(1'b0, 1'b1, 80.0);
    wait_idle();
    tick(10);
    ring_expect(REG_ID, ID_VALUE, "ID after a ring reset");
    ring_expect(REG_CTRL, 32'h1, "CTRL after a ring reset");
    check_counters();

    // Core reset alone, in each core cycle of a ring access, with lines in flight
    for (int offset = 0; offset <= 72; offset++) begin
      for (int i = 0; i < 3; i++)
        offer(27'h0C00 + 27'(i + offset % 16));
      tick(60);
      align(8);
      base = cycle;
      background_access(1'b0, REG_ID, 32'h0);
      wait_until(base + offset);
      pulse_resets(1'b1, 1'b0, 80.0);
      offer(27'h0C00 + 27'(offset), -1, EXPECT_ERROR, -1);
      wait_background();
      if (background_status == RING_ERROR)
        error_answers++;
      else if (background_status != RING_OK || background_data != ID_VALUE)
        fail($sformatf("ring read of ID cut by a core reset at offset %0d ended with status %0d data %h",
                       offset, background_status, background_data));
      wait_idle();
      restore_after_core_reset(0);
      offer(27'h0C00 + 27'(offset));
      offer(27'h0C01 + 27'(offset));
      wait_idle();
    end
    if (error_answers == 0)
      fail("no ring access cut by a core reset answered with the error bit");

    // Ring reset alone, in each core cycle of a ring write, with core traffic
    expected_ctrl = 32'h1;
    for (int offset = 0; offset <= 72; offset++) begin
      for (int i = 0; i < 3; i++)
        offer(27'h0C40 + 27'(i + offset % 16));
      align(8);
      base = cycle;
      background_access(1'b1, REG_CTRL, {31'h0, ~expected_ctrl[0]});
      wait_until(base + offset);
      pulse_resets(1'b0, 1'b1, 80.0);
      wait_background();
      if (background_status == RING_ERROR)
        fail($sformatf("ring write cut by a ring reset at offset %0d answered with the error bit", offset));
      tick(10);
      ring_access(1'b0, REG_CTRL, 32'h0, status, value);
      if (status != RING_OK) begin
        fail($sformatf("first read after a ring reset at offset %0d of a write ended with status %0d",
                       offset, status));
        ring_read(REG_CTRL, value);
      end
      if (value != expected_ctrl && value != {31'h0, ~expected_ctrl[0]})
        fail($sformatf("CTRL reads %h after a ring write cut by a ring reset at offset %0d", value, offset));
      expected_ctrl = value;
      wait_idle();
    end
    ring_write(REG_CTRL, 32'h1);

    // Both resets together, in each core cycle of a ring access
    for (int offset = 0; offset <= 72; offset += 2) begin
      align(8);
      base = cycle;
      background_access(1'b1, REG_CTRL, 32'h0);
      wait_until(base + offset);
      pulse_resets(1'b1, 1'b1, 80.0);
      offer(27'h0C80, -1, EXPECT_ERROR, -1);
      wait_background();
      wait_idle();
      tick(30);
      ring_expect(REG_CTRL, 32'h1, "CTRL after both resets");
      restore_after_core_reset(0);
      offer(27'h0C80 + 27'(offset));
      wait_idle();
    end

    // Frames during resets: the ring forwards during a core reset, and a ring
    // node in reset takes no frame
    fork
      pulse_resets(1'b1, 1'b0, 2000.0);
    join_none
    tick(20);
    forward_check({32'h0BAD_CAFE, REG_CTRL, 1'b1, 1'b1, 6'h12}, "write for node 12 during a core reset");
    wait (core_rst_n);
    restore_after_core_reset(0);
    fork
      pulse_resets(1'b0, 1'b1, 400.0);
    join_none
    tick(2);
    seen = u_ring.frame_length.size();
    u_ring.send({32'h0, REG_ID, 1'b1, 1'b0, NODE_ID}, 6, first);
    u_ring.send({32'h0, REG_ID, 1'b1, 1'b0, 6'h05}, 6, first);
    wait (ring_rst_n);
    repeat (60) @(posedge ring_clk);
    tick();
    if (u_ring.frame_length.size() != seen)
      fail("a frame sent while the ring node was in reset was answered or forwarded");
    ring_expect(REG_ID, ID_VALUE, "ID after frames during a ring reset");

    // Accesses in the first cycle after each reset
    pulse_resets(1'b1, 1'b0, 80.0);
    ring_access(1'b0, REG_ID, 32'h0, status, value);
    if (!(status == RING_ERROR || (status == RING_OK && value == ID_VALUE)))
      fail($sformatf("ring read right after a core reset ended with status %0d data %h", status, value));
    restore_after_core_reset(0);
    offer(27'h0C90);
    wait_idle();

    pulse_resets(1'b0, 1'b1, 80.0);
    ring_access(1'b0, REG_ID, 32'h0, status, value);
    if (!(status == RING_NONE || status == RING_BAD || (status == RING_OK && value == ID_VALUE)))
      fail($sformatf("ring read right after a ring reset ended with status %0d data %h", status, value));
    tick(10);
    ring_expect(REG_ID, ID_VALUE, "ID after a ring reset");
    offer(27'h0C91);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: ring accesses against a core reset
  // --------------------------------------------------------------------------

  // Request frame bytes taken while core_rst_n was low, and the ring cycle
  // of the last core reset release
  int frame_reset_bytes  = 0;
  int release_ring_cycle = -100;

  always @(posedge ring_clk)
    if (ring_in_valid && !core_rst_n)
      frame_reset_bytes++;

  always @(posedge core_rst_n)
    release_ring_cycle = int'(u_ring.ring_cycle);

  task automatic ring_until(input int target);
    while (int'(u_ring.ring_cycle) < target) begin
      @(posedge ring_clk);
      #(0.25 * ring_period);
    end
  endtask

  // Waits for the answer to a request frame sent after frame seen, and
  // fails unless exactly one well-formed response frame arrives
  task automatic single_response(input int seen, input bit write, input logic [7:0] index,
                                 input string name, output int status, output logic [31:0] data);
    logic [47:0] response;
    int          found;
    u_ring.wait_frame(seen, 120, found);
    repeat (40) @(posedge ring_clk);
    status = RING_NONE;
    data   = '0;
    if (u_ring.frame_length.size() != seen + 1) begin
      fail($sformatf("%s: %0d response frames, exactly one expected", name,
                     u_ring.frame_length.size() - seen));
    end else if (u_ring.frame_length[seen] != 6) begin
      fail($sformatf("%s: response frame cut after %0d bytes", name, u_ring.frame_length[seen]));
    end else begin
      response = u_ring.frame_bytes[seen];
      if (response[7] || response[5:0] != NODE_ID || response[15:8] != index) begin
        fail($sformatf("%s: response header %h index %h", name, response[7:0], response[15:8]));
      end else begin
        status = response[6] ? RING_ERROR : RING_OK;
        data   = response[47:16];
        if ((response[6] || write) && data != 32'h0)
          fail($sformatf("%s: response data %h with error %b", name, data, response[6]));
      end
    end
  endtask

  // The reset falls and rises in the middle of a ring cycle, so that every
  // byte is clearly sampled in it or out of it. Three ring cycles span
  // exactly eight core cycles, so the release cycle modulo 3 sets its core
  // phase.
  int release_window_errors = 0;
  int release_window_served = 0;

  task automatic release_case(input int length, input int last, input int phase, input bit write);
    string       name = $sformatf("%s, %0d ns core reset, last byte %0d ring cycles from the release",
                                  write ? "write of 0 to CTRL" : "read of NONCE_HI", 20 * length, last);
    logic [7:0]  index = write ? REG_CTRL : REG_NONCE_HI;
    int          start;
    int          first;
    int          seen;
    int          after;
    int          status;
    logic [31:0] data;
    logic [31:0] value = '0;

    // The reset clears the value, so a read served from before it shows
    if (!write)
      ring_write(REG_NONCE_HI, 32'hA5A5_0F0F);

    ring_until(int'(u_ring.ring_cycle) + 1);
    while ((int'(u_ring.ring_cycle) + 6 + length) % 3 != phase)
      ring_until(int'(u_ring.ring_cycle) + 1);
    start = int'(u_ring.ring_cycle);
    seen  = u_ring.frame_length.size();
    frame_reset_bytes = 0;
    fork
      begin
        ring_until(start + 6);
        #(0.25 * ring_period);
        core_rst_n = 1'b0;
        ring_until(start + 6 + length);
        #(0.25 * ring_period);
        core_rst_n = 1'b1;
      end
      begin
        ring_until(start + length + last);
        u_ring.send({32'h0, index, 1'b1, write, NODE_ID}, 6, first);
      end
    join

    single_response(seen, write, index, name, status, data);
    tick(10);
    if (write)
      ring_read(REG_CTRL, value);
    after = first - release_ring_cycle;
    if (release_ring_cycle != start + 6 + length || after != last - 5)
      fail($sformatf("%s: frame began in ring cycle %0d, release in %0d, not as placed", name, first,
                     release_ring_cycle));
    if (status == RING_NONE)
      return;

    if (frame_reset_bytes > 0) begin
      if (status != RING_ERROR)
        fail($sformatf("%s: answer without the error bit after %0d of its bytes arrived in the reset (data %h)",
                       name, frame_reset_bytes, data));
      else if (write && value != 32'h1)
        fail($sformatf("%s: error answer, CTRL reads %h, expected 00000001", name, value));
    end else if (after >= 3) begin
      if (status != RING_OK)
        fail($sformatf("%s: frame began %0d ring cycles after the release, error answer", name, after));
      else if (!write && data != 32'h0)
        fail($sformatf("%s: frame began %0d ring cycles after the release, data %h, expected 00000000", name,
                       after, data));
      else if (write && value != 32'h0)
        fail($sformatf("%s: frame began %0d ring cycles after the release, CTRL reads %h, expected 00000000",
                       name, after, value));
    end else begin
      if (status == RING_ERROR)
        release_window_errors++;
      else
        release_window_served++;
      if (status == RING_OK && !write && data != 32'h0)
        fail($sformatf("%s: answer without the error bit, data %h, expected 00000000", name, data));
      else if (status == RING_OK && write && value != 32'h0)
        fail($sformatf("%s: answer without the error bit, CTRL reads %h, expected 00000000", name, value));
      else if (status == RING_ERROR && write && value != 32'h1)
        fail($sformatf("%s: error answer, CTRL reads %h, expected 00000001", name, value));
    end
  endtask

  task automatic test_release_access();
    int lengths [2] = '{4, 20};

    // Last byte from 5 ring cycles before the release to 9 after, with at
    // least one byte in the reset or after it
    foreach (lengths[i])
      for (int last = (lengths[i] < 5) ? -lengths[i] : -5; last <= 9; last++)
        for (int phase = 0; phase < 3; phase++) begin
          release_case(lengths[i], last, phase, 1'b0);
          release_case(lengths[i], last, phase, 1'b1);
        end
    $display("NOTE frames that began within 3 ring cycles of the release: %0d error answers, %0d served",
             release_window_errors, release_window_served);

    restore_after_core_reset(0);
    for (int i = 0; i < 4; i++)
      offer(27'h0CA0 + 27'(i));
    wait_idle();
  endtask

  // Every register resets with the core, so a write answered without the
  // error bit also reads back as the reset value. Only a write performed
  // after the release reads 0. An access performed in the first 3 core
  // cycles after the fall may answer normally, with each bit from before
  // the reset or from the reset value, so a read may return any part of
  // a5a50f0f.
  task automatic test_reset_access();
    int          answered [2] = '{0, 0};
    int          refused  [2] = '{0, 0};
    int          reset_bits   = 0;
    bit          write;
    logic [7:0]  index;
    string       name;
    int          base;
    int          first;
    int          seen;
    int          status;
    logic [31:0] data;
    logic [31:0] value;

    for (int offset = 0; offset <= 60; offset++)
      for (int op = 0; op < 2; op++) begin
        write = op[0];
        index = write ? REG_CTRL : REG_NONCE_HI;
        name  = $sformatf("%s with a core reset at offset %0d",
                          write ? "write of 0 to CTRL" : "read of NONCE_HI", offset);
        if (!write)
          ring_write(REG_NONCE_HI, 32'hA5A5_0F0F);
        tick(10);
        align(8);
        base = cycle;
        seen = u_ring.frame_length.size();
        frame_reset_bytes = 0;
        fork
          u_ring.send({32'h0, index, 1'b1, write, NODE_ID}, 6, first);
        join_none
        wait_until(base + offset);
        pulse_resets(1'b1, 1'b0, 80.0);
        single_response(seen, write, index, name, status, data);
        tick(10);
        ring_read(REG_CTRL, value);
        if (status == RING_NONE)
          continue;

        if (status == RING_OK)
          answered[write]++;
        else
          refused[write]++;
        if (status == RING_OK && frame_reset_bytes > 0)
          fail($sformatf("%s: answer without the error bit after %0d of its bytes arrived in the reset (data %h)",
                         name, frame_reset_bytes, data));
        else if (status == RING_OK && !write && (data & ~32'hA5A5_0F0F) != 32'h0)
          fail($sformatf("%s: answer without the error bit, data %h, expected bits of a5a50f0f or 0",
                         name, data));
        else if (status == RING_OK && !write && data != 32'hA5A5_0F0F)
          reset_bits++;
        if (value != 32'h1)
          fail($sformatf("%s: CTRL reads %h after the reset, expected 00000001", name, value));
      end

    $display("NOTE reads answered with bits of the reset value: %0d", reset_bits);
    for (int op = 0; op < 2; op++) begin
      if (answered[op] == 0 || refused[op] == 0)
        fail($sformatf("%s against a core reset: %0d answered, %0d refused, both expected",
                       (op == 1) ? "writes" : "reads", answered[op], refused[op]));
      $display("NOTE %s against a core reset: %0d answered, %0d refused", (op == 1) ? "writes" : "reads",
               answered[op], refused[op]);
    end

    restore_after_core_reset(0);
    for (int i = 0; i < 4; i++)
      offer(27'h0CB0 + 27'(i));
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: ring accesses after a ring reset release
  // --------------------------------------------------------------------------

  // The ring reset falls and rises in the middle of a ring cycle, and byte 0
  // of the frame is sampled at ring edge ring_edge after the release. Edges 1
  // to 3 are refused by the port rule, so edge 4 is the first that must
  // take a frame.
  int          ring_release_served  = 0;
  int          ring_release_dropped = 0;
  logic [31:0] ring_release_ctrl    = 32'h1;

  task automatic ring_release_case(input int length, input int ring_edge, input int phase, input int op);
    bit          write  = op == 2;
    logic [7:0]  index  = (op == 0) ? REG_ID : (op == 1) ? REG_NONCE_HI : REG_CTRL;
    logic [31:0] shadow = 32'hC35A_0000 | 32'(ring_release_served + ring_release_dropped);
    logic [31:0] wdata  = {31'h0, ~ring_release_ctrl[0]};
    logic [31:0] expected;
    string       name;
    int          start;
    int          release_at;
    int          first;
    int          seen;
    int          status;
    logic [31:0] data;
    logic [31:0] value;

    name = $sformatf("%s, %0d ns ring reset, byte 0 at ring edge %0d after the release, core phase %0d",
                     (op == 0) ? "read of ID" : (op == 1) ? "read of NONCE_HI" :
                     $sformatf("write of %0d to CTRL", wdata[0]), 20 * length, ring_edge, phase);
    expected = (op == 0) ? ID_VALUE : (op == 1) ? shadow : 32'h0;

    // Shadow written before the reset
    if (op == 1)
      ring_write(REG_NONCE_HI, shadow);

    // Reset and frame
    ring_until(int'(u_ring.ring_cycle) + 1);
    while ((int'(u_ring.ring_cycle) + 2 + length) % 3 != phase)
      ring_until(int'(u_ring.ring_cycle) + 1);
    start      = int'(u_ring.ring_cycle);
    release_at = start + 2 + length;
    seen       = u_ring.frame_length.size();

    ring_until(start + 2);
    #(0.25 * ring_period);
    ring_rst_n = 1'b0;
    ring_until(release_at);
    #(0.25 * ring_period);
    ring_rst_n = 1'b1;
    ring_until(release_at + ring_edge - 2);
    u_ring.send({write ? wdata : 32'h0, index, 1'b1, write, NODE_ID}, 6, first);

    if (u_ring.release_cycle != release_at || first + 1 - release_at != ring_edge)
      fail($sformatf("%s: byte 0 at ring edge %0d after the release in cycle %0d, not as placed", name,
                     first + 1 - u_ring.release_cycle, u_ring.release_cycle));

    // Refused edge: no response, no change
    if (ring_edge <= 3) begin
      repeat (60) @(posedge ring_clk);
      tick();
      ring_release_dropped++;
      if (u_ring.frame_length.size() != seen)
        fail($sformatf("%s: %0d frames on ring_out, the frame must be dropped", name,
                       u_ring.frame_length.size() - seen));
      if (write) begin
        ring_read(REG_CTRL, value);
        if (value != ring_release_ctrl)
          fail($sformatf("%s: dropped write, CTRL reads %h, expected %h", name, value, ring_release_ctrl));
        ring_release_ctrl = value;
      end
      return;
    end

    // Allowed edge: one normal answer
    single_response(seen, write, index, name, status, data);
    tick();
    ring_release_served++;
    if (status == RING_ERROR)
      fail($sformatf("%s: answer with the error bit%s", name,
                     write ? "" : $sformatf(", expected data %h", expected)));
    else if (status == RING_OK && data != expected)
      fail($sformatf("%s: answer without the error bit, data %h, expected %h", name, data, expected));
    if (write) begin
      ring_read(REG_CTRL, value);
      if (status == RING_OK && value != wdata)
        fail($sformatf("%s: CTRL reads %h after the write, expected %h", name, value, wdata));
      else if (status == RING_ERROR && value != ring_release_ctrl)
        fail($sformatf("%s: error answer, CTRL reads %h, expected %h", name, value, ring_release_ctrl));
      ring_release_ctrl = value;
    end
  endtask

  task automatic test_ring_release_access();
    int lengths [2] = '{4, 10};

    ring_read(REG_CTRL, ring_release_ctrl);
    for (int i = 0; i < 8; i++)
      offer(27'h0CC0 + 27'(i));

    // Byte 0 from the last refused edge to edge 8, in each core phase
    foreach (lengths[i])
      for (int ring_edge = 3; ring_edge <= 8; ring_edge++)
        for (int phase = 0; phase < 3; phase++)
          for (int op = 0; op < 3; op++)
            ring_release_case(lengths[i], ring_edge, phase, op);
    $display("NOTE frames after a ring reset alone: %0d served, %0d dropped", ring_release_served,
             ring_release_dropped);

    // Restore and check the core kept running
    ring_write(REG_NONCE_HI, images[active_image].nonce[63:32]);
    ring_write(REG_CTRL, 32'h1);
    wait_idle();
    for (int i = 0; i < 4; i++)
      offer(27'h0CC8 + 27'(i));
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: first flash word in the cycle after its command
  // --------------------------------------------------------------------------

  // Data commands taken with no other command open whose first word was
  // offered in the next cycle, and how many of those words were taken then
  int open_words          = 0;
  bit quick_data          = 1'b0;
  int quick_data_offered  = 0;
  int quick_data_taken    = 0;

  always @(posedge core_clk) begin
    #(0.875 * core_period);
    if (!core_rst_n) begin
      open_words = 0;
      quick_data = 1'b0;
    end else begin
      if (quick_data && flash_rd_valid) begin
        quick_data_offered++;
        if (flash_rd_ready)
          quick_data_taken++;
      end
      quick_data = 1'b0;
      if (flash_rd_valid && flash_rd_ready && open_words > 0)
        open_words--;
      if (flash_cmd_valid && flash_cmd_ready) begin
        quick_data = open_words == 0 && active_image >= 0 && !is_tag_block(active_image, flash_cmd_addr);
        open_words += 8;
      end
    end
  end

  task automatic test_first_word();
    int overhead = u_flash.overhead;

    // Words wait for the keystream well past the bound, so neither the wait
    // nor the latency is judged here
    u_flash.overhead = 1;
    load_image(0);
    measure_lines     = 1'b0;
    wait_exempt_until = watchdog;
    quick_data_offered = 0;
    quick_data_taken   = 0;

    // Without the prefetch, one line at a time: a miss in a cold group,
    // then 1 to 3 hits in that group, so that the data command of a hit
    // comes two to four commands after a tag-group command
    ring_write(REG_CTRL, 32'h0);
    for (int i = 0; i < 24; i++) begin
      offer(27'h1000 + 27'(4 * i + i % 4));
      wait_idle();
      for (int hit = 1; hit <= 1 + i % 3; hit++) begin
        offer(27'h1000 + 27'(4 * i + (i + hit) % 4));
        wait_idle();
      end
    end

    // With the prefetch: a cold stream, the same stream warm, then jumps
    // with two requests outstanding
    ring_write(REG_CTRL, 32'h1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 24; i++)
        offer(27'h1100 + 27'(i));
      wait_idle();
    end
    for (int i = 0; i < 24; i++)
      offer(27'h1200 + 27'(5 * i));
    wait_idle();

    // Jumps one at a time, each dropping the prefetch
    for (int i = 0; i < 12; i++) begin
      offer(27'h1300 + 27'(3 * i));
      wait_idle();
    end

    tick(200);
    u_flash.overhead  = overhead;
    measure_lines     = 1'b1;
    wait_exempt_until = cycle + 400;
    $display("NOTE first word in the cycle after its data command: %0d offered, %0d taken in that cycle",
             quick_data_offered, quick_data_taken);
    if (quick_data_offered < 24)
      fail($sformatf("only %0d data commands had their first word offered in the next cycle",
                     quick_data_offered));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: scan-mode clear
  // --------------------------------------------------------------------------

  task automatic scan_mode_pulse();
    scan_mode = 1'b1;
    tick(4);
    scan_mode         = 1'b0;
    held_key_image    = port_key_image;
    wait_exempt_until = cycle + 400;
    tick(40);
    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after scan_mode");
  endtask

  task automatic test_scan();
    int id;

    bring_up(0);
    tick(300);
    for (int i = 0; i < 16; i++)
      offer(27'h0C00 + 27'(i));
    wait_idle();

    // Port keys change while a key is held
    key_port(1);
    tick(5);
    for (int i = 0; i < 8; i++)
      offer(27'h0C00 + 27'(i));
    wait_idle();

    // scan_en alone changes nothing
    scan_en = 1'b1;
    for (int i = 0; i < 8; i++)
      offer(27'h0C08 + 27'(i));
    wait_idle();
    scan_en = 1'b0;
    tick(10);

    // A scan_mode pulse clears the keys, which are loaded again from the port
    scan_mode_pulse();
    for (int i = 0; i < 4; i++)
      offer(27'h0C00 + 27'(i));
    wait_idle();

    // Right port keys behind the wrong held ones, then a second pulse. Only
    // the reload after the clear brings the lines back.
    key_port(0);
    tick(5);
    for (int i = 0; i < 4; i++)
      offer(27'h0C04 + 27'(i));
    wait_idle();
    scan_mode_pulse();
    for (int i = 0; i < 4; i++)
      offer(27'h0C04 + 27'(i));
    wait_idle();

    // A long scan_mode window with scan_en low and no key. The ring and the
    // request port work, and lines fail for want of a key.
    key_fall();
    tick(20);
    scan_mode         = 1'b1;
    wait_exempt_until = cycle + 2000;
    tick(20);
    ring_expect(REG_ID, ID_VALUE, "ID with scan_mode high");
    ring_write(REG_CTRL, 32'h0);
    ring_expect(REG_CTRL, 32'h0, "CTRL written with scan_mode high");
    ring_write(REG_CTRL, 32'h1);
    ring_expect(REG_STATUS, 32'h0, "STATUS with scan_mode high and no key");
    for (int i = 0; i < 4; i++) begin
      id = next_id;
      offer(27'h0C00 + 27'(4 * i));
      wait_until(cycle + 8);
      if (!accept_cycles.exists(id))
        fail($sformatf("request %0d not accepted within 8 cycles with scan_mode high", id));
      wait_idle();
    end
    scan_mode = 1'b0;
    tick(20);
    key_rise(0);
    tick(40);

    // Right keys again after a fall and a rise, on cold and on cached groups
    key_port(0);
    key_fall();
    tick(10);
    key_rise(0);
    for (int i = 0; i < 4; i++)
      offer(27'h1200 + 27'(i));
    wait_idle();
    for (int i = 0; i < 8; i++)
      offer(27'h0C00 + 27'(i));
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: seeded random mix
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [26:0] line = 27'h0C00;
    logic [31:0] value;
    int          choice;

    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    u_flash.random_state = random_state ^ 32'h5555_AAAA;
    bring_up(0);
    tick(300);
    u_flash.gap_percent = 15;
    for (int step = 0; step < 500; step++) begin
      choice = random_range(0, 99);
      if (choice < 55) begin
        line = (random_range(0, 9) < 7) ? line + 1 : 27'h0C00 + 27'(random_range(0, 3000));
        offer(line);
      end else if (choice < 62) begin
        offer(line);
      end else if (choice < 72) begin
        rsp_percent = random_range(20, 100);
      end else if (choice < 76) begin
        ring_read(REG_STATUS, value);
        if ((value & ~32'hF) != 0 || (value & 32'h3) != 32'h3)
          fail($sformatf("STATUS %h during random traffic", value));
      end else begin
        tick(random_range(1, 30));
      end
      while (offer_queue.size() > 3)
        tick();
    end
    wait_idle();
    u_flash.gap_percent = 0;
    rsp_percent = 100;
    tick(300);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: K1 derivation after a key fall at the end of a burst
  // --------------------------------------------------------------------------

  // Raises the key and offers a tag hit after the abort window, while K1 is
  // derived, and returns the cycles from the rise to its data command
  task automatic reload_delay(input logic [26:0] line, output int delay);
    logic [26:0] block = data_block(active_image, line);
    int          rise;
    int          start;

    key_rise(active_image);
    rise = cycle;
    offer(line, rise + 5);
    start = cycle;
    while (count_raised(block, rise) == 0 && cycle - start < 400)
      tick();
    delay = -1;
    foreach (raise_addr[i])
      if (delay < 0 && raise_addr[i] == block && raise_cycle[i] > rise)
        delay = raise_cycle[i] - rise;
    if (delay < 0)
      fail($sformatf("no data command for line %h within 400 cycles of the key rise", line));
    wait_idle();
  endtask

  // The key is low for two cycles, so the reload starts after the first
  // cycle in which the MAC could take a block once the abort has cleared it.
  task automatic test_key_reload();
    logic [26:0] line  = good_line(27'h0D00);
    logic [26:0] block = data_block(active_image, line);
    int          reference;
    int          delay;
    int          last_word;
    int          ended;
    int          base;
    int          on_last_word = 0;

    ring_write(REG_CTRL, 32'h0);
    offer(line);
    wait_idle();

    // Reload with nothing in flight
    key_fall();
    tick(2);
    reload_delay(line, reference);

    // Calibration line, with no key fall
    align(8);
    base = cycle;
    offer(line, base + 1);
    wait_idle();
    last_word = burst_end[int'(block)] - base;

    // Abort in the cycle of the last word and in each of the 12 after it
    for (int offset = 0; offset <= 12; offset++) begin
      align(8);
      base = cycle;
      offer(line, base + 1);
      wait_until(base + last_word + offset - 1);
      key_fall();
      tick(2);
      ended = burst_end[int'(block)] - base;
      reload_delay(line, delay);
      if (ended != last_word) begin
        fail($sformatf("line %h ended its burst %0d cycles after the start, %0d on calibration", line,
                       ended, last_word));
      end else begin
        if (offset == 0)
          on_last_word++;
        if (delay != reference)
          fail($sformatf("key reload %0d cycles after the last word of line %h: data command %0d cycles after the rise, %0d after an idle reload",
                         offset, line, delay, reference));
      end
    end
    if (on_last_word != 1)
      fail("no key fall aborted a line in the cycle of its last flash word");
    ring_write(REG_CTRL, 32'h1);
    $display("NOTE key reload: data command %0d cycles after the key rise", reference);
  endtask

  // --------------------------------------------------------------------------
  // Test: way count of the tag cache
  // --------------------------------------------------------------------------

  // The way count is declared and read here, not with the run settings, so
  // that the alarm revision's bench patch still applies with no offset.
`ifdef XDE_TAG_WAYS
  int tag_ways = `XDE_TAG_WAYS;
`else
  int tag_ways = 2;
`endif

  // Groups 3, 4 and 5 fill set E0, then group 3 returns after exactly two
  // others. Every line is in slot 0 to 2 of its group, so the prefetch of
  // the next line stays in the group and reads no tag.
  task automatic test_way_count();
    logic [26:0] lines [$] = '{27'h0F80, 27'h1381, 27'h1782, 27'h0F82};
    int          reads [$] = '{1, 1, 1, 1};
    int since;
    int region;
    int group;

    void'($value$plusargs("tag_ways=%d", tag_ways));
    if (tag_ways != 2 && tag_ways != 3) begin
      fail($sformatf("tag_ways %0d, the design takes 2 or 3 ways", tag_ways));
      return;
    end
    $display("NOTE way count: %0d ways", tag_ways);
    reads[3] = (tag_ways == 2) ? 1 : 0;

    foreach (lines[i]) begin
      since = cycle;
      offer(lines[i]);
      wait_idle();
      tick(120);
      region = 0;
      foreach (command_addr[k])
        if (command_cycle[k] >= since && is_tag_block(0, command_addr[k]))
          region++;
      group = count_commands(tag_block(0, lines[i]), since);
      if (region != reads[i] || group != reads[i])
        fail($sformatf("way step %0d, line %h issued %0d tag-region commands, %0d for group %h, expected %0d with %0d ways",
                       i, lines[i], region, group, lines[i] >> 2, reads[i], tag_ways));
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // Each test has its own process, which keeps the generated code of one
  // test apart from the others.
  bit test_done  = 1'b0;
  bit test_known = 1'b0;

  initial begin
    tick(1);
    self_check();
    test_known = test_name inside {"workload", "misses", "errors", "stalls", "prefetch", "ring", "commit", "key", "alarm", "resets", "scan", "random"};
    if (!test_known)
      fail($sformatf("unknown test %s", test_name));
    wait (test_done || !test_known);
    finish_run();
  end

  initial begin
    tick(2);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "misses") begin
      test_misses();
      test_way_count();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "stalls") begin
      test_stalls();
      test_first_word();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "prefetch") begin
      test_prefetch();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "commit") begin
      test_commit();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "key") begin
      test_key();
      test_key_reload();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "alarm") begin
      test_alarm();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "resets") begin
      test_resets();
      test_release_access();
      test_reset_access();
      test_ring_release_access();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "scan") begin
      test_scan();
      test_done = 1'b1;
    end
  end

  initial begin
    tick(2);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  task automatic finish_run();
    wait_idle();
    tick(20);
    errors += u_ring.errors;
    if (flash_wait_worst > wait_limit)
      fail($sformatf("a flash word waited %0d cycles for flash_rd_ready (limit %0d)", flash_wait_worst,
                     wait_limit));
    foreach (latency_required[i])
      fail($sformatf("request %0d got no uncontended latency measurement", latency_required[i]));
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test %s: %0d lines verified, %0d error beats, %0d measured, worst latency %0d, flash wait %0d total %0d worst",
             test_name, verified_total, error_total, latency_count, latency_worst, u_flash.wait_total,
             flash_wait_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

endmodule
