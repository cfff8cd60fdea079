// ==========================================================================
// scan_secret_tb.sv : scan entry and exit of a netlist with keys held
// ==========================================================================

`timescale 1ns/10ps

module scan_secret_tb;
  import xde_tb_pkg::*;

  localparam real         CORE_PERIOD      = 7.5;
  localparam real         RING_PERIOD      = 20.0;
  localparam real         RING_OFFSET      = 3.1;
  localparam real         SHIFT_PERIOD     = 40.0;
  localparam int          RESET_CYCLES     = 12;
  localparam int          KEY_DELAY        = 30;
  localparam int          STATUS_READS     = 40;
  localparam int          ACCEPT_TIMEOUT   = 64;
  localparam int          FLASH_OVERHEAD   = 30;
  localparam int          WORD_INTERVAL    = 6;
  localparam int          KEYSTREAM_CYCLES = 200;
  localparam int          ENABLE_CYCLES    = 32;
  localparam int          MAX_CYCLES       = 4096;
  localparam int          FALL_CYCLES      = 400;
  localparam int          FALL_REQUEST_AT  = 150;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         core_clk         = 1'b0;
  logic         ring_clk         = 1'b0;
  logic         core_rst_n       = 1'b0;
  logic         ring_rst_n       = 1'b0;
  logic         refill_req_valid = 1'b0;
  logic [26:0]  refill_req_addr  = '0;
  logic         refill_rsp_ready = 1'b1;
  logic         flash_cmd_ready  = 1'b1;
  logic         flash_rd_valid   = 1'b0;
  logic [31:0]  flash_rd_data    = '0;
  logic         key_valid        = 1'b0;
  logic [127:0] key_enc          = '0;
  logic [127:0] key_mac          = '0;
  logic         alarm            = 1'b0;
  logic         scan_en          = 1'b0;
  logic         scan_mode        = 1'b0;
  logic [7:0]   scan_in          = 8'h00;

  wire          refill_req_ready;
  wire          refill_rsp_valid;
  wire  [63:0]  refill_rsp_data;
  wire          refill_rsp_last;
  wire          refill_rsp_error;
  wire          flash_cmd_valid;
  wire  [26:0]  flash_cmd_addr;
  wire          flash_rd_ready;
  wire          ring_in_valid;
  wire  [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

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

  xde_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Chain flop states, written for the netlist in hand
  scan_secret_taps taps ();

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The functional clocks finish their last period low, so the shift clock
  // takes over from a quiet low level on both clock ports, and they start
  // again from low when functional rises.
  bit functional = 1'b1;

  initial begin
    forever begin
      wait (functional);
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      wait (functional);
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  task automatic stop_functional();
    functional = 1'b0;
    #(2.0 * RING_PERIOD);
  endtask

  task automatic shift_edge();
    #(SHIFT_PERIOD / 2.0);
    core_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Ring read
  // --------------------------------------------------------------------------

  task automatic ring_read(input logic [7:0] index, output logic [31:0] data, output bit ok);
    logic [47:0] response;
    int          seen;
    int          first;
    int          found;
    seen = u_ring.frame_length.size();
    u_ring.send({32'h0, index, 1'b1, 1'b0, NODE_ID}, 6, first);
    u_ring.wait_frame(seen, 80, found);
    ok   = 1'b0;
    data = '0;
    if (found >= 0 && u_ring.frame_length[found] == 6) begin
      response = u_ring.frame_bytes[found];
      ok   = !response[7] && !response[6] && response[5:0] == NODE_ID && response[15:8] == index;
      data = response[47:16];
    end
  endtask

  // --------------------------------------------------------------------------
  // Flash words
  // --------------------------------------------------------------------------

  // Only the first burst, the tag group of the missed line, is returned.
  // The directory entry is then filled, the prefetch gets its keystream too,
  // and the data bursts stay open so that no keystream is popped.
  logic [26:0] tag_command = '0;
  int          tag_words   = 0;

  initial begin
    bit taken;
    do @(negedge core_clk); while (!(core_rst_n && flash_cmd_valid));
    tag_command = flash_cmd_addr;
    repeat (FLASH_OVERHEAD) @(negedge core_clk);
    while (tag_words < 8) begin
      flash_rd_valid = 1'b1;
      flash_rd_data  = 32'h9E37_79B9 * (tag_words + 1);
      taken = flash_rd_ready;
      @(negedge core_clk);
      if (taken) begin
        tag_words++;
        flash_rd_valid = 1'b0;
        repeat (WORD_INTERVAL - 1) @(negedge core_clk);
      end
    end
    flash_rd_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [7:0] stimulus [0:MAX_CYCLES - 1];

  initial begin
    string       dump_name;
    string       stimulus_name;
    int          cycles;
    logic [26:0] line;
    int          dump;
    int          waited;
    bit          ok;
    bit          ready;
    bit          taken;
    logic [31:0] status;

    if (!$value$plusargs("key_enc=%h", key_enc) || !$value$plusargs("key_mac=%h", key_mac) ||
        !$value$plusargs("dump=%s", dump_name) || !$value$plusargs("stimulus=%s", stimulus_name) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("line=%h", line))
      $fatal(1, "scan_secret_tb needs +key_enc, +key_mac, +line, +dump, +stimulus and +cycles");
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles, the bench holds %0d", cycles, MAX_CYCLES);
    $readmemb(stimulus_name, stimulus, 0, cycles - 1);
    dump = $fopen(dump_name, "w");

    // Reset and key load
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (KEY_DELAY) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    key_valid = 1'b1;

    // KEY_HELD and K1_READY in STATUS
    ready = 1'b0;
    for (int read = 0; read < STATUS_READS && !ready; read++) begin
      ring_read(REG_STATUS, status, ok);
      ready = ok && status[0] && status[1];
    end
    $fdisplay(dump, "status %h %0d", status, ok);

    // One request, a miss, whose keystream and that of its prefetch stay
    // in the buffer
    @(negedge core_clk);
    refill_req_addr  = line;
    refill_req_valid = 1'b1;
    taken  = 1'b0;
    waited = 0;
    while (!taken && waited < ACCEPT_TIMEOUT) begin
      taken = refill_req_ready;
      @(negedge core_clk);
      waited++;
    end
    refill_req_valid = 1'b0;
    $fdisplay(dump, "request %h %0d %0d", line, taken, waited);

    // Functional window, scan_en low and then high with scan_mode low
    for (int cycle = 0; cycle < KEYSTREAM_CYCLES; cycle++) begin
      @(negedge core_clk);
      write_window(dump, "functional", cycle);
    end
    scan_en = 1'b1;
    for (int cycle = 0; cycle < ENABLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      write_window(dump, "enable", cycle);
    end
    $fdisplay(dump, "tag %h %0d", tag_command, tag_words);
    taps.write_state(dump, "held");
    taps.save_held();

    // Shift mode, scan_en already high
    stop_functional();
    scan_mode = 1'b1;
    rise_window(dump);
    taps.write_state(dump, "cleared");

    if ($test$plusargs("fall"))
      scan_exit(dump, cycles);
    else
      unload(dump, cycles);
    $fdisplay(dump, "done %0d", cycles);
    $fclose(dump);
    $finish;
  end

  task automatic write_window(input int dump, input string phase, input int cycle);
    $fdisplay(dump, "window %s %0d %b %b", phase, cycle, scan_out, taps.chain_end);
  endtask

  // The two edges after the rise, as shift_edge() gives them, with scan_out
  // sampled in each half period up to the second edge, where the clear acts.
  task automatic rise_window(input int dump);
    #(SHIFT_PERIOD / 4.0);
    write_window(dump, "rise", 0);
    #(SHIFT_PERIOD / 4.0);
    core_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD / 4.0);
    write_window(dump, "rise", 1);
    #(SHIFT_PERIOD / 4.0);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(SHIFT_PERIOD / 4.0);
    write_window(dump, "rise", 2);
    #(SHIFT_PERIOD / 4.0);
    core_clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  task automatic unload(input int dump, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(dump, "out %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      shift_edge();
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan exit with keys held
  // --------------------------------------------------------------------------

  // The held state goes back into the chains, with its secret registers
  // zeroed under +zero_secrets, and scan_mode falls with the keys, K1 and
  // the keystream in place. The port offers other keys from then on, so a
  // reload after the clear is told apart from the held keys.
  task automatic scan_exit(input int dump, input int cycles);
    logic [31:0] status;
    bit          ok;
    bit          zero_secrets;
    zero_secrets = $test$plusargs("zero_secrets");
    key_enc = ~key_enc;
    key_mac = ~key_mac;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = taps.held_bits(cycles - 1 - cycle, zero_secrets);
      shift_edge();
    end
    taps.write_state(dump, "loaded");

    // Functional mode, outputs of every core cycle
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 8'h00;
    #(CORE_PERIOD / 4.0);
    functional = 1'b1;
    fork
      for (int cycle = 0; cycle < FALL_CYCLES; cycle++) begin
        @(posedge core_clk);
        #(CORE_PERIOD / 8.0);
        if (cycle == 1)
          taps.write_state(dump, "fallen");
        #(CORE_PERIOD / 4.0);
        $fdisplay(dump, "port %0d %b %b %b %h %b %b %h %b %b %h %b", cycle,
                  refill_req_ready, refill_rsp_valid, refill_rsp_error, refill_rsp_data,
                  refill_rsp_last, flash_cmd_valid, flash_cmd_addr, flash_rd_ready,
                  ring_out_valid, ring_out_data, scan_out);
      end
      begin
        ring_read(REG_STATUS, status, ok);
        $fdisplay(dump, "fall_status %h %0d", status, ok);
        repeat (FALL_REQUEST_AT) @(negedge core_clk);
        refill_req_addr  = refill_req_addr + 27'd8;
        refill_req_valid = 1'b1;
        repeat (8) @(negedge core_clk);
        refill_req_valid = 1'b0;
      end
    join
    @(negedge core_clk);
    taps.write_state(dump, "functional");

    // Second entry and unload
    stop_functional();
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2) shift_edge();
    unload(dump, cycles);
  endtask

endmodule
