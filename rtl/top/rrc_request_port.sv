// Fetch request port
module rrc_request_port
  import rrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hold,
  input  logic                hold_next,
  input  logic                alive,

  // Fetch unit
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [1:0]          req_op,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [5:0]          req_slot,
  input  logic [4:0]          req_tile,

  // Directory request queue
  output logic                issue_valid,
  output logic [1:0]          issue_op,
  output logic [TAG_BITS-1:0] issue_tag,
  output logic [5:0]          issue_slot,
  output logic [4:0]          issue_tile,
  input  logic                issue_credit
);

  localparam int CREDIT_BITS = $clog2(REQ_DEPTH + 1);

  logic                   ready;
  logic                   handshake;
  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;

  // Copy the reset hold beside the pins. The copy has no reset, being a
  // stage of the reset synchronizer, and keep on the block stops synthesis
  // from merging it with the copies of the other ports. The alive flag is
  // decoded here, so that both inputs cross the die from registers.
  logic hold_copy;

  (* keep *) always_ff @(posedge clk) begin
    hold_copy <= hold_next | ~alive;
  end

  assign req_ready = ready & ~(hold | hold_copy);
  assign handshake = req_valid & req_ready;

  // Count the free entries of the directory queue
  assign credit_next = credit + CREDIT_BITS'(issue_credit) - CREDIT_BITS'(handshake);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(REQ_DEPTH);
      ready <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      credit <= credit_next;
      ready <= credit_next != '0;
      issue_valid <= handshake;
    end
  end

  // Port register
  logic port_clk;

  rrc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (handshake | rst),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    issue_op <= req_op;
    issue_tag <= req_tag;
    issue_slot <= req_slot;
    issue_tile <= req_tile;
  end

endmodule
