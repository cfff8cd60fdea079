// ==========================================================================
// xde_flash_model.sv : octal-SPI flash controller model
// ==========================================================================

`timescale 1ns/1ps

module xde_flash_model (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        flash_cmd_valid,
  output logic        flash_cmd_ready = 1'b0,
  input  logic [26:0] flash_cmd_addr,
  output logic        flash_rd_valid  = 1'b0,
  input  logic        flash_rd_ready,
  output logic [31:0] flash_rd_data   = 32'h0
);

  // --------------------------------------------------------------------------
  // Timing of the modelled controller
  // --------------------------------------------------------------------------

  localparam int WORD_INTERVAL  = 6;
  localparam int SEQUENTIAL_GAP = 6;

  int          overhead      = 30;
  real         period        = 7.5;
  int          word_interval = WORD_INTERVAL;
  int          gap_percent   = 0;
  int unsigned random_state  = 32'h1234_5678;

  logic [31:0] memory [0:65535];

  initial $readmemh("tests/cases/flash.hex", memory);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;

  bit          running       = 1'b0;
  logic [26:0] running_addr  = '0;
  int          word_index    = 0;
  int          next_word     = 0;
  bit          pending       = 1'b0;
  logic [26:0] pending_addr  = '0;
  int          pending_taken = 0;
  bit          word_taken    = 1'b0;

  int          wait_total    = 0;
  int          wait_run      = 0;
  int          wait_longest  = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int extra_delay();
    if (gap_percent == 0)
      return 0;
    return (next_random() % 100 < gap_percent) ? int'(next_random() % 5) : 0;
  endfunction

  function automatic logic [31:0] word_of(input logic [26:0] block, input int index);
    return memory[(int'(block) % 8192) * 8 + index];
  endfunction

  // --------------------------------------------------------------------------
  // Drive phase
  // --------------------------------------------------------------------------

  // Inputs change three quarters into the cycle, away from both clock edges,
  // so that zero-delay netlists and falling-edge launches see no race.
  always @(posedge core_clk) begin
    #(0.75 * period);

    if (!core_rst_n) begin
      running         = 1'b0;
      pending         = 1'b0;
      word_taken      = 1'b0;
      wait_run        = 0;
      flash_rd_valid  = 1'b0;
      flash_rd_data   = 32'h0;
      flash_cmd_ready = 1'b0;
    end else begin
      if (word_taken) begin
        flash_rd_valid = 1'b0;
        flash_rd_data  = 32'h0;
        word_taken     = 1'b0;
      end

      if (running && !flash_rd_valid && int'(cycle) >= next_word) begin
        flash_rd_valid = 1'b1;
        flash_rd_data  = word_of(running_addr, word_index);
      end

      flash_cmd_ready = !pending && !(gap_percent != 0 && next_random() % 100 < gap_percent);

      // Read word transfer
      if (flash_rd_valid && flash_rd_ready) begin
        word_taken = 1'b1;
        word_index++;
        wait_run = 0;
        next_word = int'(cycle) + word_interval + extra_delay();
        if (word_index == 8) begin
          running = 1'b0;
          if (pending) begin
            running    = 1'b1;
            word_index = 0;
            if (pending_addr == running_addr + 27'd1 && pending_taken < int'(cycle))
              next_word = int'(cycle) + SEQUENTIAL_GAP + extra_delay();
            else
              next_word = int'(cycle) + overhead + extra_delay();
            running_addr = pending_addr;
            pending      = 1'b0;
          end
        end
      end else if (flash_rd_valid) begin
        wait_total++;
        wait_run++;
        if (wait_run > wait_longest)
          wait_longest = wait_run;
      end

      // Command transfer
      if (flash_cmd_valid && flash_cmd_ready) begin
        if (running) begin
          pending       = 1'b1;
          pending_addr  = flash_cmd_addr;
          pending_taken = int'(cycle);
        end else begin
          running      = 1'b1;
          running_addr = flash_cmd_addr;
          word_index   = 0;
          next_word    = int'(cycle) + overhead + extra_delay();
        end
      end
    end
  end

endmodule
