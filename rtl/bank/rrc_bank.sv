// Bank slice
module rrc_bank
  import rrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  output logic                      alive,
  input  logic                      wr0_valid,
  input  logic [BANK_ADDR_BITS-1:0] wr0_addr,
  input  logic [SEG_BITS-1:0]       wr0_data,
  input  logic                      wr1_valid,
  input  logic [BANK_ADDR_BITS-1:0] wr1_addr,
  input  logic [SEG_BITS-1:0]       wr1_data,
  input  logic                      wr2_valid,
  input  logic [BANK_ADDR_BITS-1:0] wr2_addr,
  input  logic [SEG_BITS-1:0]       wr2_data,
  input  logic                      wr3_valid,
  input  logic [BANK_ADDR_BITS-1:0] wr3_addr,
  input  logic [SEG_BITS-1:0]       wr3_data,
  output logic [3:0]                wr_credit,
  input  logic                      rd_valid,
  input  logic [BANK_ADDR_BITS-1:0] rd_addr,
  input  logic [1:0]                rd_port,
  output logic                      write_due,
  output logic                      rdata_valid,
  output logic [1:0]                rdata_port,
  output logic [SEG_BITS-1:0]       rdata,
  output logic                      rdata_corrected,
  output logic                      rdata_uncorrectable,
  input  logic                      inject_valid,
  input  logic                      inject_double,
  output logic                      inject_taken
);

  localparam int ROW_BITS = BANK_ADDR_BITS - 1;
  localparam int HALF_SEG = SEG_BITS / 2;
  localparam int CHECK_BITS = SEG_BITS / 8;

  logic rst;
  logic port_hold;

  // Reset synchronizer
  rrc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .port_hold(port_hold),
    .rst      (rst)
  );

  // Flag the end of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      alive <= 1'b0;
    end else begin
      alive <= ~port_hold;
    end
  end

  // Scan chains are stitched in the flow
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // Producer queues
  logic [3:0]                queue_push;
  logic [BANK_ADDR_BITS-1:0] push_addr [4];
  logic [SEG_BITS-1:0]       push_data [4];
  logic [3:0]                queue_filled;
  logic [BANK_ADDR_BITS-1:0] head_addr [4];
  logic [SEG_BITS-1:0]       head_data [4];
  logic [3:0]                queue_grant;

  assign queue_push = {wr3_valid, wr2_valid, wr1_valid, wr0_valid};
  assign push_addr = '{wr0_addr, wr1_addr, wr2_addr, wr3_addr};
  assign push_data = '{wr0_data, wr1_data, wr2_data, wr3_data};

  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    rrc_bank_write_queue u_queue (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .push     (queue_push[queue]),
      .push_addr(push_addr[queue]),
      .push_data(push_data[queue]),
      .pop      (queue_grant[queue]),
      .filled   (queue_filled[queue]),
      .head_addr(head_addr[queue]),
      .head_data(head_data[queue])
    );
  end

  // Read command input register
  logic                      read_valid;
  logic [BANK_ADDR_BITS-1:0] read_addr;
  logic [1:0]                read_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= rd_addr;
    read_port <= rd_port;
  end

  // Arbitration
  logic read_grant;
  logic write_grant;
  logic write_valid;

  rrc_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst          (rst),
    .read_request (read_valid),
    .write_request(write_valid),
    .queue_request(queue_filled),
    .read_grant   (read_grant),
    .write_grant  (write_grant),
    .queue_grant  (queue_grant),
    .write_due    (write_due)
  );

  // Select the beat of the granted queue
  logic                      write_load;
  logic [BANK_ADDR_BITS-1:0] next_addr;
  logic [SEG_BITS-1:0]       next_data;

  assign write_load = queue_grant != '0;

  always_comb begin
    next_addr = '0;
    next_data = '0;
    for (int queue = 0; queue < 4; queue++) begin
      next_addr |= head_addr[queue] & {BANK_ADDR_BITS{queue_grant[queue]}};
      next_data |= head_data[queue] & {SEG_BITS{queue_grant[queue]}};
    end
  end

  // Write register. The beat is encoded on its way to the macros, because
  // selection and encoding together do not fit in one cycle.
  logic                      write_clk;
  logic [3:0]                write_source;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [SEG_BITS-1:0]       write_data;

  rrc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_load | rst),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_source <= queue_grant;
    write_addr <= next_addr;
    write_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load | (write_valid & ~write_grant);
    end
  end

  // Encode the check bits
  logic [CHECK_BITS-1:0] write_check;

  for (genvar word = 0; word < 4; word++) begin : g_encoder
    rrc_secded_encoder u_encoder (
      .data (write_data[64*word+:64]),
      .check(write_check[8*word+:8])
    );
  end

  // Error injection. A rise of inject_valid arms one injection, which the
  // next write uses. It is dropped if inject_valid falls first.
  logic inject_level;
  logic inject_double_level;
  logic inject_used;
  logic inject_armed;
  logic [CHECK_BITS-1:0] inject_flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_level <= 1'b0;
      inject_used <= 1'b0;
    end else begin
      inject_level <= inject_valid;
      inject_used <= inject_level & (inject_used | write_grant);
    end
  end

  always_ff @(posedge clk) begin
    inject_double_level <= inject_double;
  end

  // Flip check bit 0 of word 0, and bit 1 for a double error
  assign inject_armed = inject_level & ~inject_used;
  assign inject_flip = {{(CHECK_BITS - 2){1'b0}}, inject_armed & inject_double_level, inject_armed};

  // Macro access
  logic [ROW_BITS-1:0]   macro_row;
  logic                  macro_half;
  logic [1:0]            macro_enable;
  logic [CHECK_BITS-1:0] macro_check;
  logic [HALF_SEG-1:0]   low_out [2];
  logic [HALF_SEG-1:0]   high_out [2];
  logic [CHECK_BITS-1:0] check_out [2];

  assign macro_row = read_grant ? read_addr[BANK_ADDR_BITS-1:1] : write_addr[BANK_ADDR_BITS-1:1];
  assign macro_half = read_grant ? read_addr[0] : write_addr[0];
  assign macro_enable[0] = (read_grant | write_grant) & ~macro_half;
  assign macro_enable[1] = (read_grant | write_grant) & macro_half;
  assign macro_check = write_check ^ inject_flip;

  for (genvar half = 0; half < 2; half++) begin : g_half
    rrc_sram_256x128 u_data_low (
      .clk   (clk),
      .enable(macro_enable[half]),
      .write (write_grant),
      .addr  (macro_row),
      .wdata (write_data[HALF_SEG-1:0]),
      .rdata (low_out[half])
    );

    rrc_sram_256x128 u_data_high (
      .clk   (clk),
      .enable(macro_enable[half]),
      .write (write_grant),
      .addr  (macro_row),
      .wdata (write_data[SEG_BITS-1:HALF_SEG]),
      .rdata (high_out[half])
    );

    rrc_sram_256x32 u_check (
      .clk   (clk),
      .enable(macro_enable[half]),
      .write (write_grant),
      .addr  (macro_row),
      .wdata (macro_check),
      .rdata (check_out[half])
    );
  end

  // Return the credit in the cycle in which the macros take the write, so
  // that one producer can send to the four banks in turn at WQ_DEPTH 1. The
  // credit register is loaded a cycle ahead from the beat that will then be
  // in the write register, since only a read from the read command register
  // can hold that beat back.
  logic       credit_due;
  logic [3:0] credit_source;

  assign credit_due = (write_load | (write_valid & ~write_grant)) & ~rd_valid;
  assign credit_source = write_load ? queue_grant : write_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_credit <= '0;
    end else begin
      wr_credit <= credit_source & {4{credit_due & ~port_hold}};
    end
  end

  // Report the injection
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= write_grant & inject_armed & ~port_hold;
    end
  end

  // Macro read stage
  logic       access_valid;
  logic       access_half;
  logic [1:0] access_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= read_addr[0];
    access_port <= read_port;
  end

  // Form each word's syndrome ahead of the data register, so that the next
  // stage only matches and corrects
  logic [SEG_BITS-1:0]   read_data;
  logic [CHECK_BITS-1:0] read_check;
  logic [CHECK_BITS-1:0] read_syndrome;

  assign read_data = {high_out[access_half], low_out[access_half]};
  assign read_check = check_out[access_half];

  for (genvar word = 0; word < 4; word++) begin : g_syndrome
    rrc_secded_syndrome u_syndrome (
      .data    (read_data[64*word+:64]),
      .check   (read_check[8*word+:8]),
      .syndrome(read_syndrome[8*word+:8])
    );
  end

  // Macro data register. It loads only after a read, because the macros
  // drive undefined data in the cycle after an idle one.
  logic                  fetch_clk;
  logic                  fetch_valid;
  logic [1:0]            fetch_port;
  logic [SEG_BITS-1:0]   fetch_data;
  logic [CHECK_BITS-1:0] fetch_syndrome;

  rrc_clock_gate u_fetch_gate (
    .clk        (clk),
    .enable     (access_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= read_data;
    fetch_syndrome <= read_syndrome;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_port <= access_port;
  end

  // Check and correct each word
  logic [SEG_BITS-1:0] corrected_data;
  logic [3:0]          word_corrected;
  logic [3:0]          word_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_decoder
    rrc_secded_decoder u_decoder (
      .data          (fetch_data[64*word+:64]),
      .syndrome      (fetch_syndrome[8*word+:8]),
      .corrected_data(corrected_data[64*word+:64]),
      .corrected     (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );
  end

  // Output register. rdata and rdata_port hold the last segment between reads.
  logic output_clk;
  logic deliver;

  // Keep the pulses low once the synchronizer holds the ports
  assign deliver = fetch_valid & ~port_hold;

  rrc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (fetch_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= corrected_data;
    rdata_port <= fetch_port;
  end

  // Register the flags of each word and merge them after the register,
  // because the decoder's flags are the slice's longest path
  logic [3:0] flag_corrected;
  logic [3:0] flag_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
      flag_corrected <= '0;
      flag_uncorrectable <= '0;
    end else begin
      rdata_valid <= deliver;
      flag_corrected <= {4{deliver}} & word_corrected;
      flag_uncorrectable <= {4{deliver}} & word_uncorrectable;
    end
  end

  assign rdata_corrected = |flag_corrected;
  assign rdata_uncorrectable = |flag_uncorrectable;

endmodule
