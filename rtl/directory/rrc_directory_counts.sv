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
  input  logic [3:0]       increment,
  input  logic [3:0]       decrement,
  output logic [SLOTS-1:0] slot_idle
);

  logic [PORTS-1:0][SLOTS-1:0][3:0] count;
  logic [PORTS-1:0][SLOTS-1:0]      counted;
  logic [PORTS-1:0][SLOTS-1:0]      write;
  logic [PORTS-1:0][3:0]            updated;
  logic [PORTS-1:0][SLOTS-1:0]      counted_next;
  logic [PORTS-1:0]                 updated_counted;

  // Each core writes back its looked-up count; reset clears every count through the same gates
  for (genvar c = 0; c < PORTS; c++) begin : g_core
    assign lookup_count[c] = count[c][lookup_slot[c]];
    assign head_counted[c] = counted[c][head_slot[c]];
    assign write[c] = SLOTS'(increment[c] || decrement[c]) << lookup_slot[c];

    always_comb begin
      if (rst) begin
        updated[c] = 4'd0;
      end else if (increment[c]) begin
        updated[c] = lookup_count[c] + 4'd1;
      end else begin
        updated[c] = lookup_count[c] - 4'd1;
      end
    end

    // An acquire never writes more than MAX_REFS, so only a release can write zero
    assign updated_counted[c] = !rst && (increment[c] || lookup_count[c] != 4'd1);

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
      assign counted_next[c][s] = write[c][s] || rst ? updated_counted[c] : counted[c][s];
    end
  end

  // Flag slots that no core references, from the counts after this edge, so
  // that the eviction decision starts from a register
  for (genvar s = 0; s < SLOTS; s++) begin : g_idle
    always_ff @(posedge clk) begin
      slot_idle[s] <= !(counted_next[0][s] || counted_next[1][s] || counted_next[2][s] || counted_next[3][s]);
    end
  end

endmodule
