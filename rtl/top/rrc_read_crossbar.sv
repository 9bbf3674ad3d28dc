// Read data crossbar
module rrc_read_crossbar
  import rrc_pkg::*;
(
  // Bank read data
  input  logic [BANKS-1:0]          bank_valid,
  input  logic [2*BANKS-1:0]        bank_port,
  input  logic [SEG_BITS*BANKS-1:0] bank_data,

  // Directory answer descriptors
  input  logic [PORTS-1:0]          desc_valid,
  input  logic [2*PORTS-1:0]        desc_kind,
  input  logic [6*PORTS-1:0]        desc_slot,
  input  logic [PORTS-1:0]          desc_last,
  input  logic [PORTS-1:0]          desc_error,

  // Answers to the response ports
  output logic [PORTS-1:0]          answer_valid,
  output logic [2*PORTS-1:0]        answer_kind,
  output logic [SEG_BITS*PORTS-1:0] answer_data,
  output logic [6*PORTS-1:0]        answer_slot,
  output logic [PORTS-1:0]          answer_last,
  output logic [PORTS-1:0]          answer_error,
  output logic [BANKS*PORTS-1:0]    answer_select
);

  assign answer_valid = desc_valid;
  assign answer_kind = desc_kind;
  assign answer_slot = desc_slot;
  assign answer_last = desc_last;
  assign answer_error = desc_error;

  // Select the bank that carries each port's segment. A bank delivers for
  // a port only in the cycle of that read's segment descriptor, so the
  // answer kind is not needed here. The response port merges the bank's
  // uncorrectable flag itself with the same select.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [BANKS-1:0]    select;
    logic [SEG_BITS-1:0] data;

    always_comb begin
      data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        select[bank] = bank_valid[bank] & (bank_port[2*bank+:2] == 2'(port));
        data |= bank_data[SEG_BITS*bank+:SEG_BITS] & {SEG_BITS{select[bank]}};
      end
    end

    assign answer_data[SEG_BITS*port+:SEG_BITS] = data;
    assign answer_select[BANKS*port+:BANKS] = select;
  end

endmodule
