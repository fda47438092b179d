module idir_secded_decode (
  input  logic [30:0] word,
  output logic [24:0] data,
  output logic        uncorrectable
);

  localparam logic [25*5-1:0] POSITIONS = {5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22, 5'd21,
                                            5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10,
                                            5'd9, 5'd7, 5'd6, 5'd5, 5'd3};

  logic [4:0] check;
  logic       unused_overall;
  logic [4:0] syndrome;
  logic       parity;

  idir_secded_encode u_encode (
    .data    (word[24:0]),
    .check   (check),
    .overall (unused_overall)
  );

  assign syndrome = check ^ word[29:25];
  assign parity = ^word;

  assign uncorrectable = !parity && (syndrome != 5'd0);

  // a single error on a check bit or the overall bit leaves the data as read
  always_comb begin
    for (int i = 0; i < 25; i++)
      data[i] = word[i] ^ (parity && (syndrome == POSITIONS[5 * i +: 5]));
  end

endmodule
