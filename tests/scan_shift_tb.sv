// Scan shift bench
`timescale 1ns / 1ps
`include "chains.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT;

  int lengths [CHAINS];
  bit parities [CHAINS];
  int longest;
  int total;
  int length_offset = 0;
  int seed = 1;
  int failed = 0;
  logic [31:0] source [CHAINS];
  logic [31:0] check [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  always #5 clk = ~clk;

  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A two-state simulator has no unknown bits to time the first one by
`ifdef VERILATOR
  localparam bit FOUR_STATE = 1'b0;
`else
  localparam bit FOUR_STATE = 1'b1;
`endif

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length_offset=%d", length_offset));
    `SCAN_SETUP
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = lengths[k] > longest ? lengths[k] : longest;
      first_known[k] = -1;
      source[k] = next_state(32'(seed) * 32'h9e3779b9 + 32'(k + 1));
      check[k] = source[k];
    end
    total = 2 * longest + 16;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift clocks, seed %0d, length offset %0d",
             CHAINS, longest, total, seed, length_offset);

    // Shift a new bit in after every falling edge, check before the rising
    // one. The bench replays the pattern from a second copy of each source.
    for (int shifted = 0; shifted <= total; shifted++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int length;
        logic expected;
        length = lengths[k] + length_offset;
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = shifted;
        end
        if (shifted >= length) begin
          expected = check[k][0] ^ parities[k];
          check[k] = next_state(check[k]);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("scan_shift: chain %0d after %0d clocks: scan_out %b, expected %b",
                       k, shifted, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = source[k][0];
        source[k] = next_state(source[k]);
      end
      if (shifted > 0 && shifted % 1000 == 0) begin
        $display("scan_shift: %0d of %0d clocks", shifted, total);
        $fflush;
      end
    end

    // Judge every chain
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      string note;
      length = lengths[k] + length_offset;
      note = "";
      if (FOUR_STATE) begin
        note = $sformatf(", first known bit after %0d clocks", first_known[k]);
      end
      if (mismatches[k] == 0 && compared[k] > longest && (!FOUR_STATE || first_known[k] == length)) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits matched%0s",
                 k, lengths[k], parities[k] ? "inverting" : "not inverting", compared[k], note);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops expected, %0d of %0d bits wrong%0s",
                 k, length, mismatches[k], compared[k], note);
      end
    end
    $display("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
