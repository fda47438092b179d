module idir_secded_encode (
  input  logic [24:0] data,
  output logic [4:0]  check,
  output logic        overall
);

  // Hamming position of each data bit, data bit 0 in the lowest field
  localparam logic [25*5-1:0] POSITIONS = {5'd30, 5'd29, 5'd28, 5'd27, 5'd26, 5'd25, 5'd24, 5'd23, 5'd22, 5'd21,
                                            5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10,
                                            5'd9, 5'd7, 5'd6, 5'd5, 5'd3};

  always_comb begin
    check = '0;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 25; i++) begin
        if (POSITIONS[5 * i + k])
          check[k] = check[k] ^ data[i];
      end
    end
  end

  assign overall = ^{data, check};

endmodule
