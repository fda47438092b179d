module idir_bank_bist (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  output logic             active,
  output logic             init_done,
  output logic             done,
  output logic [7:0]       fail,
  output logic [7:0]       ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [63:0]      ram_write_data,
  input  logic [8*64-1:0]  ram_read_data
);

  logic enable;
  logic value;
  logic sweep_request;
  logic checking;
  logic bist_clk;

  // clocked while in reset, starting, sweeping or marching, and for the last read check after the march
  idir_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || start || sweep_request || enable || checking),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // sweep in the first cycle out of reset
  always_ff @(posedge bist_clk) begin
    sweep_request <= reset;
  end

  // a read is checked one cycle after it, when the march may already have stopped
  always_ff @(posedge bist_clk) begin
    if (reset)
      checking <= 1'b0;
    else
      checking <= enable & ~ram_write;
  end

  idir_march #(
    .MACROS       (8),
    .WIDTH        (64),
    .ADDRESS_BITS (8),
    .SWEEP        (1'b1)
  ) u_march (
    .clk          (bist_clk),
    .reset        (reset),
    .start        (start),
    .sweep        (sweep_request),
    .enable       (enable),
    .write        (ram_write),
    .address      (ram_address),
    .value        (value),
    .read_data    (ram_read_data),
    .done         (done),
    .fail         (fail)
  );

  assign active = enable;
  assign init_done = ~enable & ~sweep_request;
  assign ram_enable = {8{enable}};
  assign ram_write_data = {64{value}};

endmodule
