// ==========================================================================
// xde_tb_pkg.sv : Bann-XDE testbench types and AES-128
// ==========================================================================

`timescale 1ns/1ps

package xde_tb_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [5:0]  NODE_ID       = 6'h21;
  localparam logic [31:0] ID_VALUE      = 32'h5844_4501;
  localparam int          CLEAR_CYCLES  = 256;
  localparam int          WINDOW_BLOCKS = 8192;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_COMMIT    = 8'h03;
  localparam logic [7:0] REG_DATA_BASE = 8'h04;
  localparam logic [7:0] REG_TAG_BASE  = 8'h05;
  localparam logic [7:0] REG_NONCE_LO  = 8'h06;
  localparam logic [7:0] REG_NONCE_HI  = 8'h07;
  localparam logic [7:0] REG_LINES_OK  = 8'h08;
  localparam logic [7:0] REG_LINES_ERR = 8'h09;
  localparam logic [7:0] REG_TAG_READS = 8'h0A;

  localparam logic [31:0] STATUS_KEY_HELD = 32'h0000_0001;
  localparam logic [31:0] STATUS_K1_READY = 32'h0000_0002;
  localparam logic [31:0] STATUS_CLEARING = 32'h0000_0004;
  localparam logic [31:0] STATUS_BUSY     = 32'h0000_0008;

  // Ring access outcome
  localparam int RING_OK    = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_NONE  = 2;
  localparam int RING_BAD   = 3;

  // Line expectation
  localparam int EXPECT_FILE  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_DATA  = 2;

  // --------------------------------------------------------------------------
  // AES-128
  // --------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product = 8'h00;
    logic [7:0] term = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index])
        product ^= term;
      term = xtime(term);
    end
    return product;
  endfunction

  // The S-box table is filled at time zero as the affine map of the field
  // inverse (x^254), and the round count is a variable, so that the
  // simulator keeps the AES loops rolled.
  logic [7:0] sbox_table [256];
  int         aes_rounds = 10;

  function automatic void build_sbox();
    logic [7:0] inverse;
    logic [7:0] result;
    for (int value = 0; value < 256; value++) begin
      inverse = 8'h01;
      for (int step = 0; step < 254; step++)
        inverse = gf_multiply(inverse, 8'(value));
      result = 8'h63;
      for (int shift = 0; shift < 5; shift++)
        result ^= (inverse << shift) | (inverse >> (8 - shift));
      sbox_table[value] = result;
    end
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] value);
    return sbox_table[value];
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  // Bytes are numbered as in the AES standard: byte 0 is bits 127:120
  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] block);
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [7:0]   column [4];
    logic [31:0]  words [4];
    logic [31:0]  temp;
    logic [127:0] round_key = key;
    logic [7:0]   rcon = 8'h01;
    logic [127:0] result;

    for (int i = 0; i < 16; i++)
      state[i] = block[127-8*i -: 8] ^ key[127-8*i -: 8];

    for (int round = 1; round <= aes_rounds; round++) begin
      for (int i = 0; i < 4; i++)
        words[i] = round_key[127-32*i -: 32];
      temp = sub_word({words[3][23:0], words[3][31:24]}) ^ {rcon, 24'h0};
      words[0] ^= temp;
      words[1] ^= words[0];
      words[2] ^= words[1];
      words[3] ^= words[2];
      round_key = {words[0], words[1], words[2], words[3]};
      rcon = xtime(rcon);

      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          shifted[r + 4*c] = sbox(state[r + 4*((c + r) % 4)]);

      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++)
          column[r] = shifted[r + 4*c];
        if (round != aes_rounds) begin
          state[4*c]   = xtime(column[0]) ^ xtime(column[1]) ^ column[1] ^ column[2] ^ column[3];
          state[4*c+1] = column[0] ^ xtime(column[1]) ^ xtime(column[2]) ^ column[2] ^ column[3];
          state[4*c+2] = column[0] ^ column[1] ^ xtime(column[2]) ^ xtime(column[3]) ^ column[3];
          state[4*c+3] = xtime(column[0]) ^ column[0] ^ column[1] ^ column[2] ^ xtime(column[3]);
        end else begin
          for (int r = 0; r < 4; r++)
            state[r + 4*c] = column[r];
        end
      end

      for (int i = 0; i < 16; i++)
        state[i] ^= round_key[127-8*i -: 8];
    end

    for (int i = 0; i < 16; i++)
      result[127-8*i -: 8] = state[i];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Line formats
  // --------------------------------------------------------------------------

  function automatic logic [127:0] counter_block(input logic [63:0] nonce, input logic [26:0] line,
                                                 input logic [31:0] index);
    return {nonce, 5'b0, line, index};
  endfunction

  // Flash word k holds line bytes 4k to 4k+3, lowest byte in bits 7:0
  function automatic logic [127:0] words_to_block(input logic [31:0] w0, input logic [31:0] w1,
                                                  input logic [31:0] w2, input logic [31:0] w3);
    logic [31:0] words [4];
    logic [127:0] block;
    words = '{w0, w1, w2, w3};
    for (int n = 0; n < 16; n++)
      block[127-8*n -: 8] = words[n/4][8*(n%4) +: 8];
    return block;
  endfunction

  // Beat k holds line bytes 8k to 8k+7, lowest byte in bits 7:0
  function automatic logic [63:0] block_beat(input logic [127:0] block, input int half);
    logic [63:0] beat;
    for (int i = 0; i < 8; i++)
      beat[8*i +: 8] = block[127-8*(8*half+i) -: 8];
    return beat;
  endfunction

endpackage
