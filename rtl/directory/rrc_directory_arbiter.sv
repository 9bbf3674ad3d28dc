// Directory bank arbiter
module rrc_directory_arbiter
  import rrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic [3:0][3:0]  want,
  input  logic [3:0][10:0] address,
  input  logic [3:0]       write_due,
  input  logic [3:0]       stage_open,
  input  logic [3:0]       stage_granted,
  output logic [3:0]       grant,
  output logic [3:0][3:0]  won,
  output logic [3:0]       advance,
  output logic [3:0]       rd_valid,
  output logic [35:0]      rd_addr,
  output logic [7:0]       rd_port
);

  logic [1:0] pointer [BANKS];
  logic [3:0] ahead [BANKS][PORTS];
  logic [3:0] free [PORTS];
  logic [3:0] chosen [PORTS];
  logic [3:0] winner [BANKS];

  function automatic logic [1:0] encode4(input logic [3:0] bits);
    encode4 = {bits[3] || bits[2], bits[3] || bits[1]};
  endfunction

  // Mark the ports that come before each port in a bank's round robin, which starts at its pointer
  for (genvar b = 0; b < BANKS; b++) begin : g_order
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      for (genvar q = 0; q < PORTS; q++) begin : g_other
        assign ahead[b][p][q] = 2'(q - pointer[b]) < 2'(p - pointer[b]);
      end
    end
  end

  // Grant a port the bank that it wants unless the bank has a write due or a port before it wants
  // the bank. A port wants one bank at most.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        free[p][b] = 1'b1;
        for (int q = 0; q < PORTS; q++) begin
          if (q != p) begin
            free[p][b] = free[p][b] && !(want[q][b] && ahead[b][p][q]);
          end
        end
      end
      chosen[p] = want[p] & free[p];
    end
  end

  // At most one port is chosen for a bank. write_due arrives late from the banks, so it blocks
  // the chosen port in the last gates, and the read command takes the chosen port's address
  // without waiting for the grant.
  for (genvar b = 0; b < BANKS; b++) begin : g_winner
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign winner[b][p] = chosen[p][b] && !write_due[b];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    assign grant[p] = winner[0][p] || winner[1][p] || winner[2][p] || winner[3][p];
    assign won[p] = {winner[3][p], winner[2][p], winner[1][p], winner[0][p]};
  end

  // Advance each port's request stage here, so that the grant passes one gate to the registers
  // of the stage and of its request queue
  assign advance = stage_open | (stage_granted & grant);

  // Round robin in each bank; write_due empties the bank's next read slot
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       granted;
    logic [3:0] chooser;
    logic [8:0] address_bits;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign chooser[p] = chosen[p][b];
    end

    assign granted = |chooser && !write_due[b];

    always_comb begin
      address_bits = '0;
      for (int p = 0; p < PORTS; p++) begin
        address_bits = address_bits | (address[p][10:2] & {9{chooser[p]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[b] <= '0;
      end else if (granted) begin
        pointer[b] <= encode4(chooser) + 2'd1;
      end
    end

    // Read command register
    always_ff @(posedge clk) begin
      if (rst) begin
        rd_valid[b] <= 1'b0;
        rd_addr[9*b +: 9] <= '0;
        rd_port[2*b +: 2] <= '0;
      end else begin
        rd_valid[b] <= granted && !hold;
        rd_addr[9*b +: 9] <= granted && !hold ? address_bits : 9'd0;
        rd_port[2*b +: 2] <= granted && !hold ? encode4(chooser) : 2'd0;
      end
    end
  end

endmodule
