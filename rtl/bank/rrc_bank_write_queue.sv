// Producer write queue
module rrc_bank_write_queue
  import rrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic [BANK_ADDR_BITS-1:0] push_addr,
  input  logic [SEG_BITS-1:0]       push_data,
  input  logic                      pop,
  output logic                      filled,
  output logic [BANK_ADDR_BITS-1:0] head_addr,
  output logic [SEG_BITS-1:0]       head_data
);

  localparam int PTR_BITS = WQ_DEPTH > 1 ? $clog2(WQ_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(WQ_DEPTH + 1);
  localparam int ENTRY_BITS = BANK_ADDR_BITS + SEG_BITS;
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(WQ_DEPTH - 1);

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [ENTRY_BITS-1:0] entry [WQ_DEPTH];
  logic [WQ_DEPTH-1:0]   entry_clk;

  // Store the bus in the next free entry. The gate opens on every cycle in
  // which the entry is free rather than on push, so that its enable comes
  // from registers alone: the write bus arrives late from the top and the
  // gate's clock is early (enable setup -58 ps at global route). A free entry
  // is never read, and the credits keep a push away from a full queue.
  for (genvar index = 0; index < WQ_DEPTH; index++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;
    logic                  entry_free;

    assign entry_free = write_ptr == PTR_BITS'(index) && count != COUNT_BITS'(WQ_DEPTH);

    rrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_free || rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {push_addr, push_data};
    end

    assign entry[index] = stored;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == LAST_ENTRY ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == LAST_ENTRY ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Count the entries held
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push != pop) begin
      count <= push ? count + 1'b1 : count - 1'b1;
    end
  end

  assign filled = count != '0;
  assign head_addr = entry[read_ptr][ENTRY_BITS-1:SEG_BITS];
  assign head_data = entry[read_ptr][SEG_BITS-1:0];

endmodule
