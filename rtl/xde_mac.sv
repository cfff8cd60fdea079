// ==========================================================================
// xde_mac.sv : CMAC chain with one AES round per cycle
// ==========================================================================

module xde_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         clear,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [1:0]   blk_kind,
  input  logic [127:0] blk_data,
  input  logic [127:0] key_mac,
  input  logic [127:0] key_k1,
  output logic         done,
  output logic [1:0]   done_kind,
  output logic [127:0] result,
  input  logic [63:0]  expected_tag,
  output logic         tag_match
);

  localparam logic [1:0] KIND_MID  = 2'd2;
  localparam logic [1:0] KIND_LAST = 2'd3;

  logic [127:0] state;
  logic [127:0] round_key;
  logic [3:0]   round_count;
  logic         idle;
  logic         load;
  logic         select_round;
  logic         select_hold;
  logic         chain_on;
  logic [127:0] load_value;
  logic [127:0] round_out;
  logic [127:0] state_next;
  logic [7:0]   rcon;
  logic [127:0] step_in;
  logic [127:0] step_out;
  logic [127:0] round_key_next;
  logic         round_busy;
  logic         gclk_round;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign idle         = (round_count == 4'd0);
  assign blk_ready    = idle & ~clear;
  assign load         = blk_valid & blk_ready;
  assign select_round = ~idle & ~clear;
  assign select_hold  = idle & ~clear & ~blk_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= 4'd0;
    end else if (clear) begin
      round_count <= 4'd0;
    end else if (load) begin
      round_count <= 4'd1;
    end else if (round_count == 4'd10) begin
      round_count <= 4'd0;
    end else if (!idle) begin
      round_count <= round_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (round_count == 4'd10) & ~clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_kind <= 2'd0;
    end else if (clear) begin
      done_kind <= 2'd0;
    end else if (load) begin
      done_kind <= blk_kind;
    end
  end

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------

  // Load value
  assign chain_on   = (blk_kind == KIND_MID) | (blk_kind == KIND_LAST);
  assign load_value = ({128{chain_on}} & state) ^ blk_data ^ ({128{blk_kind == KIND_LAST}} & key_k1) ^ key_mac;

  xde_aes_round u_round (
    .state_in    (state),
    .round_key   (round_key),
    .final_round (round_count == 4'd10),
    .state_out   (round_out)
  );

  // The select is one AND-OR level on the round loop. Clear drops every
  // term, so the register takes zero.
  assign state_next = ({128{select_round}} & round_out)
                    | ({128{load}}         & load_value)
                    | ({128{select_hold}}  & state);

  // State and key registers hold whenever the select holds, so their gate
  // opens on exactly the other cycles: a round, a load or a clear.
  assign round_busy = ~idle | clear | blk_valid;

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

  assign result    = state;
  assign tag_match = (state[127:64] == expected_tag);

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

  assign step_in = idle ? key_mac : round_key;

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
