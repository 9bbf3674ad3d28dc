// Hsiao (72,64) syndrome
module rrc_secded_syndrome (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [7:0]  syndrome
);

  // Same code as rrc_secded_encoder
  localparam logic [63:0] ROW_MASK [8] = '{
    64'hf1000000001fffff,
    64'he300000fffe0003f,
    64'hc7003ff003e007c1,
    64'h8f0fc0f03c207842,
    64'h1f71c711c4438884,
    64'h3eb65926488c9108,
    64'h7cdaaa4a91152210,
    64'hf8ed348d221a4420
  };

  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    assign syndrome[row] = ^(data & ROW_MASK[row]) ^ check[row];
  end

endmodule
