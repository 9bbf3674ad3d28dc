// Core clock registers
module rrc_register_block
  import rrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             apb_rst_n,

  // Handshake from the APB bridge
  input  logic             request,
  input  logic             write,
  input  logic             control,
  input  logic [3:0]       wdata,
  output logic             acknowledge,
  output logic [3:0]       rdata,
  output logic             in_reset,

  // Events
  input  logic [BANKS-1:0] rdata_valid,
  input  logic [BANKS-1:0] rdata_corrected,
  input  logic [BANKS-1:0] rdata_uncorrectable,
  input  logic [PORTS-1:0] cancel,
  input  logic             page_wait,

  // Error injection
  output logic [BANKS-1:0] inject_valid,
  output logic [BANKS-1:0] inject_double,
  input  logic [BANKS-1:0] inject_taken
);

  // Report the reset state to the APB domain
  always_ff @(posedge clk) begin
    if (rst) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Take a request once it is synchronized, and only while the APB side is
  // out of reset. The bridge resets synchronously, so without apb_clk its
  // request keeps whatever state it powered up in.
  logic request_seen;
  logic apb_up;
  logic request_taken;
  logic access;
  logic status_write;
  logic control_write;

  rrc_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request),
    .q  (request_seen)
  );

  rrc_sync u_apb_up_sync (
    .clk(clk),
    .rst(rst),
    .d  (apb_rst_n),
    .q  (apb_up)
  );

  assign request_taken = request_seen & apb_up;
  assign access = request_taken & ~acknowledge;
  assign status_write = access & write & ~control;
  assign control_write = access & write & control;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_taken;
    end
  end

  // Register the events
  logic corrected_event;
  logic uncorrectable_event;
  logic cancel_event;
  logic page_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      cancel_event <= 1'b0;
      page_waiting <= 1'b0;
    end else begin
      corrected_event <= |(rdata_valid & rdata_corrected);
      uncorrectable_event <= |(rdata_valid & rdata_uncorrectable);
      cancel_event <= |cancel;
      page_waiting <= page_wait;
    end
  end

  // STATUS, where a new event wins over the clear
  logic ecc_corr;
  logic ecc_uncorr;
  logic row_cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
      row_cancel <= 1'b0;
    end else begin
      ecc_corr <= corrected_event | (ecc_corr & ~(status_write & wdata[0]));
      ecc_uncorr <= uncorrectable_event | (ecc_uncorr & ~(status_write & wdata[1]));
      row_cancel <= cancel_event | (row_cancel & ~(status_write & wdata[2]));
    end
  end

  // Register the banks' taken pulses where they enter, because a bank is up
  // to 400 um away. INJECT then clears a cycle later, and inject_valid stays
  // high a cycle longer, which the bank ignores since it arms only on a rise.
  logic [BANKS-1:0] taken_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_seen <= '0;
    end else begin
      taken_seen <= inject_taken;
    end
  end

  // CONTROL
  logic [1:0] inject;
  logic [1:0] inject_bank;
  logic       taken;

  assign taken = taken_seen[inject_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      inject <= '0;
      inject_bank <= '0;
    end else if (control_write) begin
      inject <= wdata[1:0];
      inject_bank <= wdata[3:2];
    end else if (taken) begin
      inject <= '0;
    end
  end

  // Drop inject_valid for a cycle after each use, so that a write that
  // arms again in the same cycle still gives the bank a new rise
  logic [1:0] inject_next;
  logic [1:0] inject_bank_next;
  logic       armed_next;

  assign inject_next = control_write ? wdata[1:0] : taken ? 2'd0 : inject;
  assign inject_bank_next = control_write ? wdata[3:2] : inject_bank;
  assign armed_next = (inject_next == 2'd1 || inject_next == 2'd2) && !taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= '0;
      inject_double <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        inject_valid[bank] <= armed_next & (inject_bank_next == 2'(bank));
        inject_double[bank] <= inject_next == 2'd2;
      end
    end
  end

  // Capture the read value before this access changes it
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata <= '0;
    end else if (access) begin
      rdata <= control ? {inject_bank, inject} : {page_waiting, row_cancel, ecc_uncorr, ecc_corr};
    end
  end

endmodule
