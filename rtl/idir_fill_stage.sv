module idir_fill_stage
  import idir_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 fill_in_valid,
  input  logic [FILL_BITS-1:0] fill_in_data,
  output logic                 fill_out_valid,
  output logic [FILL_BITS-1:0] fill_out_data
);

  logic data_clk;

  // no reset here: the bus belongs to the neighbor, and rst_n must not drop its beats
  always_ff @(posedge clk) begin
    fill_out_valid <= fill_in_valid;
  end

  idir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_out_data <= fill_in_data;
  end

endmodule
