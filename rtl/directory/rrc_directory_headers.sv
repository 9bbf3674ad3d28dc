// Directory header store
module rrc_directory_headers
  import rrc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        tile_valid,
  input  logic [3:0][4:0]   tile_index,
  input  logic [3:0][10:0]  tile_start,
  input  logic [3:0][3:0]   tile_length,
  input  logic [3:0]        row_live,
  input  logic [3:0][5:0]   row_slot,
  output logic [1:0]        written_valid,
  output logic [1:0][5:0]   written_slot,
  input  logic [3:0]        read_request,
  input  logic [3:0]        read_half,
  input  logic [3:0][5:0]   read_slot,
  input  logic [3:0][3:0]   read_entry,
  output logic [3:0]        read_grant,
  output logic [1:0][239:0] half_data,
  output logic [1:0][14:0]  half_entry
);

  logic [PORTS-1:0][1:0][15:0][14:0] half_register;
  logic [PORTS-1:0][1:0]             write_pending;
  logic [PORTS-1:0][1:0][5:0]        write_slot;
  logic [1:0][1:0]                   read_pointer;
  logic [1:0][15:0]                  fetch_select;
  logic [1:0][1:0]                   writer;
  logic [1:0][1:0]                   reader;
  logic [1:0][3:0]                   first_reader;
  logic [1:0]                        read_now;

  // Pick the lowest of four requests
  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    lowest4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) lowest4 = 2'(i);
    end
  endfunction

  // Pick the first request at or after a pointer
  function automatic logic [1:0] rotate4(input logic [3:0] bits, input logic [1:0] first);
    rotate4 = first;
    for (int i = 3; i >= 0; i--) begin
      if (bits[2'(first + 2'(i))]) rotate4 = 2'(first + 2'(i));
    end
  endfunction

  // Collect each producer's half headers
  for (genvar k = 0; k < PORTS; k++) begin : g_producer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic complete;

      for (genvar e = 0; e < 16; e++) begin : g_entry
        logic gated_clk;

        rrc_clock_gate u_gate (
          .clk        (clk),
          .enable     ((tile_valid[k] && tile_index[k] == 5'(16 * h + e)) || rst),
          .test_enable(scan_en),
          .gated_clk  (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          half_register[k][h][e] <= {tile_length[k], tile_start[k]};
        end
      end

      // A half of a row cancelled meanwhile is still written; its slot cannot be reused that soon
      assign complete = tile_valid[k] && tile_index[k] == 5'(16 * h + 15) && row_live[k];

      always_ff @(posedge clk) begin
        if (rst) begin
          write_pending[k][h] <= 1'b0;
        end else if (complete) begin
          write_pending[k][h] <= 1'b1;
        end else if (written_valid[h] && writer[h] == 2'(k)) begin
          write_pending[k][h] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (complete) begin
          write_slot[k][h] <= row_slot[k];
        end
      end
    end
  end

  // One header macro for each half row
  for (genvar h = 0; h < 2; h++) begin : g_macro
    logic [3:0]   writers;
    logic [3:0]   readers;
    logic         enable;
    logic [5:0]   address;
    logic [255:0] write_data;
    logic [255:0] read_data;
    logic [15:0]  written_unused;

    for (genvar k = 0; k < PORTS; k++) begin : g_request
      assign writers[k] = write_pending[k][h];
      assign readers[k] = read_request[k] && read_half[k] == 1'(h);
    end

    // Write first, then one port in turn
    assign writer[h] = lowest4(writers);
    assign written_valid[h] = |writers;
    assign written_slot[h] = write_slot[writer[h]][h];
    assign reader[h] = rotate4(readers, read_pointer[h]);
    assign read_now[h] = |readers && !written_valid[h];

    // Mark the reader one-hot as well, as the first request in turn, for the grants
    for (genvar k = 0; k < PORTS; k++) begin : g_first
      logic [3:0] ahead;

      for (genvar j = 0; j < PORTS; j++) begin : g_other
        assign ahead[j] = j != k && 2'(j - read_pointer[h]) < 2'(k - read_pointer[h]);
      end

      assign first_reader[h][k] = readers[k] && !(|(readers & ahead));
    end
    assign enable = written_valid[h] || read_now[h];
    assign address = written_valid[h] ? written_slot[h] : read_slot[reader[h]];

    for (genvar e = 0; e < 16; e++) begin : g_word
      assign write_data[16*e +: 16] = {1'b1, half_register[writer[h]][h][e]};
      assign half_data[h][15*e +: 15] = read_data[16*e +: 15];
      assign written_unused[e] = read_data[16*e + 15];
    end

    rrc_sram_64x256 u_sram (
      .clk  (clk),
      .enable(enable),
      .write(written_valid[h]),
      .addr (address),
      .wdata(write_data),
      .rdata(read_data)
    );

    // Remember the entry that the reading port wants, one-hot, so that the entry select after the
    // macro is a single AND-OR
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[h] <= '0;
      end else if (read_now[h]) begin
        read_pointer[h] <= reader[h] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (read_now[h]) begin
        fetch_select[h] <= 16'b1 << read_entry[reader[h]];
      end
    end

    always_comb begin
      half_entry[h] = '0;
      for (int e = 0; e < 16; e++) begin
        half_entry[h] = half_entry[h] | (half_data[h][15*e +: 15] & {15{fetch_select[h][e]}});
      end
    end
  end

  // Grant each port the macro of its half
  for (genvar k = 0; k < PORTS; k++) begin : g_grant
    assign read_grant[k] = (first_reader[0][k] && !written_valid[0])
                           || (first_reader[1][k] && !written_valid[1]);
  end

endmodule
