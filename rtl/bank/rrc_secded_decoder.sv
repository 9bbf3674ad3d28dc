// Hsiao (72,64) correction from a registered syndrome
module rrc_secded_decoder (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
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

  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // Match each data column
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    localparam logic [7:0] COLUMN = {
      ROW_MASK[7][bit_index], ROW_MASK[6][bit_index],
      ROW_MASK[5][bit_index], ROW_MASK[4][bit_index],
      ROW_MASK[3][bit_index], ROW_MASK[2][bit_index],
      ROW_MASK[1][bit_index], ROW_MASK[0][bit_index]
    };

    assign data_hit[bit_index] = syndrome == COLUMN;
    assign corrected_data[bit_index] = data[bit_index] ^ data_hit[bit_index];
  end

  // Match each check column
  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_hit[row] = syndrome == 8'(1 << row);
  end

  // Flag the result
  assign corrected = |data_hit | |check_hit;
  assign uncorrectable = |syndrome & ~corrected;

endmodule
