`timescale 1ns/1ps
module four_state_tb;

  localparam RESET_CYCLES = 20;
  localparam WATCH_CYCLES = 700;

  reg clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  reg trst_n = 0;

  reg [3:0] bank_req_valid = 0;
  reg [7:0] bank_req_op = 0;
  reg [11:0] bank_req_core = 0;
  reg [7:0] bank_req_struct = 0;
  reg [143:0] bank_req_addr = 0;
  reg [23:0] bank_req_id = 0;
  reg [3:0] bank_grant_ready = 0;
  reg [7:0] core_credit = 0;
  reg [7:0] core_ack_valid = 0;
  reg [39:0] core_ack_entry = 0;
  reg fill_in_valid = 0;
  reg [575:0] fill_in_data = 0;
  reg tms = 1;
  reg tdi = 0;
  reg scan_en = 0;
  reg [39:0] scan_in = 0;

  wire [3:0] bank_req_ready;
  wire [3:0] bank_grant_valid;
  wire [23:0] bank_grant_id;
  wire bank_dir_ready;
  wire [7:0] core_probe_valid;
  wire [367:0] core_probe_data;
  wire core_dir_ready;
  wire fill_out_valid;
  wire [575:0] fill_out_data;
  wire tdo;
  wire [39:0] scan_out;

  idir dut (
    .clk(clk), .rst_n(rst_n),
    .bank_req_valid(bank_req_valid), .bank_req_ready(bank_req_ready), .bank_req_op(bank_req_op),
    .bank_req_core(bank_req_core), .bank_req_struct(bank_req_struct), .bank_req_addr(bank_req_addr),
    .bank_req_id(bank_req_id), .bank_grant_valid(bank_grant_valid), .bank_grant_ready(bank_grant_ready),
    .bank_grant_id(bank_grant_id), .bank_dir_ready(bank_dir_ready),
    .core_probe_valid(core_probe_valid), .core_probe_data(core_probe_data), .core_credit(core_credit),
    .core_ack_valid(core_ack_valid), .core_ack_entry(core_ack_entry), .core_dir_ready(core_dir_ready),
    .fill_in_valid(fill_in_valid), .fill_in_data(fill_in_data), .fill_out_valid(fill_out_valid),
    .fill_out_data(fill_out_data),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5555 clk = ~clk;
  always #10 tck = ~tck;

  // control outputs
  integer unknown = 0;
  reg watching = 0;

  task report_unknown;
    input [8*16-1:0] name;
    input [63:0] value;
    begin
      if (unknown < 10)
        $display("UNKNOWN %0s = %0b at %0.3f ns", name, value, $realtime);
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk)
    if (watching) begin
      if (^bank_req_ready === 1'bx) report_unknown("bank_req_ready", bank_req_ready);
      if (^bank_grant_valid === 1'bx) report_unknown("bank_grant_valid", bank_grant_valid);
      if (^bank_dir_ready === 1'bx) report_unknown("bank_dir_ready", bank_dir_ready);
      if (^core_probe_valid === 1'bx) report_unknown("core_probe_valid", core_probe_valid);
      if (^core_dir_ready === 1'bx) report_unknown("core_dir_ready", core_dir_ready);
      if (^fill_out_valid === 1'bx) report_unknown("fill_out_valid", fill_out_valid);
    end

  // tdo changes on the falling edge of tck
  always @(posedge tck)
    if (watching && ^tdo === 1'bx)
      report_unknown("tdo", tdo);

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    rst_n = 1;
    trst_n = 1;
    repeat (4) @(posedge clk);
    watching = 1;
    repeat (WATCH_CYCLES) @(posedge clk);
    tms = 0;
    repeat (8) @(posedge tck);
    watching = 0;
    $display("watched %0d clk cycles after reset, %0d unknown control outputs", WATCH_CYCLES, unknown);
    if (unknown == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
