module idir (clk, rst_n, bank_req_valid, bank_req_ready, bank_req_op, bank_req_core, bank_req_struct,
  bank_req_addr, bank_req_id, bank_grant_valid, bank_grant_ready, bank_grant_id, bank_dir_ready,
  core_probe_valid, core_probe_data, core_credit, core_ack_valid, core_ack_entry, core_dir_ready,
  fill_in_valid, fill_in_data, fill_out_valid, fill_out_data, tck, tms, tdi, tdo, trst_n, scan_en,
  scan_in, scan_out);
  input clk;
  input rst_n;
  input [3:0] bank_req_valid;
  output [3:0] bank_req_ready;
  input [7:0] bank_req_op;
  input [11:0] bank_req_core;
  input [7:0] bank_req_struct;
  input [143:0] bank_req_addr;
  input [23:0] bank_req_id;
  output [3:0] bank_grant_valid;
  input [3:0] bank_grant_ready;
  output [23:0] bank_grant_id;
  output bank_dir_ready;
  output [7:0] core_probe_valid;
  output [367:0] core_probe_data;
  input [7:0] core_credit;
  input [7:0] core_ack_valid;
  input [39:0] core_ack_entry;
  output core_dir_ready;
  input fill_in_valid;
  input [575:0] fill_in_data;
  output fill_out_valid;
  output [575:0] fill_out_data;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input trst_n;
  input scan_en;
  input [39:0] scan_in;
  output [39:0] scan_out;

  wire [3:0] bank_q;
  wire credit_qn;
  wire tms_qn;

  // one register on each clock at the top, for the port budgets' reference
  DFFHQNx1_ASAP7_75t_R credit_register (.CLK(clk), .D(credit_qn), .QN(credit_qn));
  DFFHQNx1_ASAP7_75t_R tms_register (.CLK(tck), .D(tms_qn), .QN(tms_qn));

  idir_bank u_bank0 (.clk(clk), .d(bank_req_valid[0]), .q(bank_q[0]));
  idir_bank u_bank1 (.clk(clk), .d(bank_req_valid[1]), .q(bank_q[1]));
  idir_bank u_bank2 (.clk(clk), .d(bank_req_valid[2]), .q(bank_q[2]));
  idir_bank u_bank3 (.clk(clk), .d(bank_req_valid[3]), .q(bank_q[3]));

  assign bank_req_ready = bank_q;
  assign bank_grant_valid = 4'b0000;
  assign bank_grant_id = 24'h000000;
  assign bank_dir_ready = 1'b0;
  assign core_probe_valid = 8'h00;
  assign core_probe_data = 368'h0;
  assign core_dir_ready = 1'b0;
  assign fill_out_valid = 1'b0;
  assign fill_out_data = 576'h0;
  assign tdo = 1'b0;
  assign scan_out = 40'h0;
endmodule
