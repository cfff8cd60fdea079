// ==========================================================================
// xde_key_step.sv : one AES-128 key expansion step
// ==========================================================================

module xde_key_step (
  input  logic [127:0] key_in,
  input  logic [7:0]   rcon,
  output logic [127:0] key_out
);

  logic [31:0] word_0;
  logic [31:0] word_1;
  logic [31:0] word_2;
  logic [31:0] word_3;
  logic [31:0] rotated;
  logic [31:0] substituted;
  logic [31:0] next_0;
  logic [31:0] next_1;
  logic [31:0] next_2;
  logic [31:0] next_3;

  assign word_0  = key_in[127:96];
  assign word_1  = key_in[95:64];
  assign word_2  = key_in[63:32];
  assign word_3  = key_in[31:0];
  assign rotated = {word_3[23:0], word_3[31:24]};

  // SubWord
  for (genvar index = 0; index < 4; index++) begin : g_sub_word
    xde_sbox u_sbox (
      .in_byte  (rotated[8*index +: 8]),
      .out_byte (substituted[8*index +: 8])
    );
  end

  // Word chain
  assign next_0  = word_0 ^ substituted ^ {rcon, 24'h000000};
  assign next_1  = word_1 ^ next_0;
  assign next_2  = word_2 ^ next_1;
  assign next_3  = word_3 ^ next_2;
  assign key_out = {next_0, next_1, next_2, next_3};

endmodule
