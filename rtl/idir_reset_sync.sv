module idir_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic q
);

  logic first;

  // these are the only flops with an asynchronous reset. They hold the TAP in reset from the fall of
  // trst_n, because the clk side reads the BIST start level as soon as its own reset ends.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= 1'b1;
      q <= first;
    end
  end

endmodule
