// ==========================================================================
// xcheck_tb.sv : four-state reset check of Bann-XDE
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real RING_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 12;
  localparam int  IDLE_CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  logic         core_clk         = 1'b0;
  logic         ring_clk         = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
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
  logic         ring_in_valid    = 1'b0;
  logic [7:0]   ring_in_data     = 8'h00;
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

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int  core_cycle = 0;
  int  ring_cycle = 0;
  int  failures   = 0;
  bit  early      = 1'b0;
  bit  core_judge = 1'b0;
  bit  ring_judge = 1'b0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // With +inject=early both resets are released at time zero, before any
  // clock edge, so that a design starting from X must fail the check.
  initial begin
    string inject;
    if ($value$plusargs("inject=%s", inject))
      early = (inject == "early");
    core_rst_n = early;
    ring_rst_n = early;
    repeat (3) @(posedge core_clk);
    core_judge = 1'b1;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    ring_judge = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic void report(input string name, input string domain, input int at);
    failures++;
    if (failures <= 20)
      $error("XCHECK %s is X or Z in %s cycle %0d", name, domain, at);
  endfunction

  always @(negedge core_clk) begin
    if (core_judge) begin
      if ($isunknown(refill_req_ready)) report("refill_req_ready", "core", core_cycle);
      if ($isunknown(refill_rsp_valid)) report("refill_rsp_valid", "core", core_cycle);
      if ($isunknown(refill_rsp_last))  report("refill_rsp_last", "core", core_cycle);
      if ($isunknown(refill_rsp_error)) report("refill_rsp_error", "core", core_cycle);
      if ($isunknown(flash_cmd_valid))  report("flash_cmd_valid", "core", core_cycle);
      if ($isunknown(flash_rd_ready))   report("flash_rd_ready", "core", core_cycle);
      if (refill_rsp_valid !== 1'b0 && $isunknown(refill_rsp_data))
        report("refill_rsp_data", "core", core_cycle);
      if (flash_cmd_valid !== 1'b0 && $isunknown(flash_cmd_addr))
        report("flash_cmd_addr", "core", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judge && $isunknown(ring_out_valid))
      report("ring_out_valid", "ring", ring_cycle);
  end

  initial begin
    repeat (RESET_CYCLES + IDLE_CYCLES) @(posedge core_clk);
    if (failures == 0) begin
      $display("XCHECK PASS after %0d idle cycles", IDLE_CYCLES);
      $finish;
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", failures);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
