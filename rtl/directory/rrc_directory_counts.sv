// Directory reference counts
module rrc_directory_counts
  import rrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][5:0]  lookup_slot,
  output logic [3:0][3:0]  lookup_count,
  input  logic [3:0][5:0]  head_slot,
  output logic [3:0]       head_counted,
  input  logic [3:0]       increment_request,
  output logic [3:0]       increment,
  input  logic [3:0]       decrement,
  input  logic [5:0]       candidate_slot,
  output logic             candidate_idle
);

  logic [PORTS-1:0][SLOTS-1:0][3:0] count;
  logic [PORTS-1:0][SLOTS-1:0]      counted;
  logic [PORTS-1:0][SLOTS-1:0]      write;
  logic [PORTS-1:0][3:0]            updated;
  logic [SLOTS-1:0]                 idle_before;
  logic [PORTS-1:0]                 raised_valid;
  logic [PORTS-1:0][5:0]            raised_slot;
  logic                             candidate_raised;

  // Each core writes back its looked-up count; reset clears every count through the same gates.
  // The reference limit is applied here, next to the look-up, and the direction of a write is
  // taken from the early decrement, because the two never come together.
  for (genvar c = 0; c < PORTS; c++) begin : g_core
    assign lookup_count[c] = count[c][lookup_slot[c]];
    assign head_counted[c] = counted[c][head_slot[c]];
    assign increment[c] = increment_request[c] && lookup_count[c] != 4'(MAX_REFS);
    assign write[c] = SLOTS'(increment[c] || decrement[c]) << lookup_slot[c];

    always_comb begin
      if (rst) begin
        updated[c] = 4'd0;
      end else if (decrement[c]) begin
        updated[c] = lookup_count[c] - 4'd1;
      end else begin
        updated[c] = lookup_count[c] + 4'd1;
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic gated_clk;

      rrc_clock_gate u_gate (
        .clk        (clk),
        .enable     (write[c][s] || rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        count[c][s] <= updated[c];
      end

      assign counted[c][s] = count[c][s] != 4'd0;
    end
  end

  // Flag slots that no core references. The flag is registered from the counts of the cycle before,
  // which keeps the look-up and count update out of the eviction path. A slot whose count rose at the
  // last edge is taken as referenced, and one that fell to zero waits a cycle to be evicted.
  always_ff @(posedge clk) begin
    raised_valid <= increment;
    raised_slot <= lookup_slot;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_idle
    always_ff @(posedge clk) begin
      idle_before[s] <= !(counted[0][s] || counted[1][s] || counted[2][s] || counted[3][s]);
    end
  end

  // Test only the eviction candidate of the ring, which comes from a register, so that the slot
  // select starts early and the raised slots meet a single compare
  always_comb begin
    candidate_raised = 1'b0;
    for (int c = 0; c < PORTS; c++) begin
      candidate_raised = candidate_raised || (raised_valid[c] && raised_slot[c] == candidate_slot);
    end
  end

  assign candidate_idle = idle_before[candidate_slot] && !candidate_raised;

endmodule
