// ==========================================================================
// xde_aes_round.sv : one AES encryption round
// ==========================================================================

module xde_aes_round (
  input  logic [127:0] state_in,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] state_out
);

  logic [7:0] substituted [16];
  logic [7:0] shifted     [16];
  logic [7:0] mixed       [16];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // SubBytes
  for (genvar index = 0; index < 16; index++) begin : g_sub_bytes
    xde_sbox u_sbox (
      .in_byte  (state_in[127-8*index -: 8]),
      .out_byte (substituted[index])
    );
  end

  // ShiftRows
  for (genvar index = 0; index < 16; index++) begin : g_shift_rows
    assign shifted[index] = substituted[(index + 4*(index % 4)) % 16];
  end

  // MixColumns
  for (genvar column = 0; column < 4; column++) begin : g_mix_columns
    logic [7:0] byte_0;
    logic [7:0] byte_1;
    logic [7:0] byte_2;
    logic [7:0] byte_3;
    logic [7:0] total;

    assign byte_0 = shifted[4*column];
    assign byte_1 = shifted[4*column + 1];
    assign byte_2 = shifted[4*column + 2];
    assign byte_3 = shifted[4*column + 3];
    assign total  = byte_0 ^ byte_1 ^ byte_2 ^ byte_3;

    assign mixed[4*column]     = byte_0 ^ total ^ xtime(byte_0 ^ byte_1);
    assign mixed[4*column + 1] = byte_1 ^ total ^ xtime(byte_1 ^ byte_2);
    assign mixed[4*column + 2] = byte_2 ^ total ^ xtime(byte_2 ^ byte_3);
    assign mixed[4*column + 3] = byte_3 ^ total ^ xtime(byte_3 ^ byte_0);
  end

  // AddRoundKey
  for (genvar index = 0; index < 16; index++) begin : g_add_key
    assign state_out[127-8*index -: 8] = (final_round ? shifted[index] : mixed[index]) ^ round_key[127-8*index -: 8];
  end

endmodule
