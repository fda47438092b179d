module idir_config_decoder
  import idir_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // accepted config packet from bank 0
  input  logic                          write_valid,
  input  logic [SET_BITS-1:0]           write_index,
  input  logic [15:0]                   write_data,

  // partitions
  output logic [WAYS-1:0]               way_enable,
  output logic                          ecc_enable,
  output logic [BANKS-1:0]              inject_valid,
  output logic                          inject_presence,
  output logic                          inject_double,
  output logic [5:0]                    inject_first,
  output logic [5:0]                    inject_second,

  // probe queues
  output logic [CORES*(ENTRY_BITS+1)-1:0] credit_limit
);

  logic                          inject_write;
  logic                          register_clk;

  assign inject_write = write_valid && write_index == REG_INJECT;

  // registers move only on a packet, and once more to end an injection pulse
  idir_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (reset || write_valid || inject_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // way enable and ecc enable
  always_ff @(posedge register_clk) begin
    if (reset) begin
      way_enable <= '1;
      ecc_enable <= 1'b1;
    end else if (write_valid) begin
      if (write_index == REG_WAY_ENABLE)
        way_enable <= write_data[WAYS-1:0];
      if (write_index == REG_ECC_ENABLE)
        ecc_enable <= write_data[0];
    end
  end

  // error injection, one pulse to the chosen bank
  always_ff @(posedge register_clk) begin
    if (reset) begin
      inject_valid <= '0;
      inject_presence <= 1'b0;
      inject_double <= 1'b0;
      inject_first <= '0;
      inject_second <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        inject_valid[b] <= inject_write && write_data[BANK_BITS-1:0] == BANK_BITS'(b);
      end
      if (inject_write) begin
        inject_presence <= write_data[2];
        inject_double <= write_data[3];
        inject_first <= write_data[9:4];
        inject_second <= write_data[15:10];
      end
    end
  end

  // probe credits for each core
  always_ff @(posedge register_clk) begin
    if (reset) begin
      for (int c = 0; c < CORES; c++) begin
        credit_limit[c*(ENTRY_BITS+1) +: ENTRY_BITS+1] <= (ENTRY_BITS+1)'(ENTRIES);
      end
    end else if (write_valid) begin
      for (int c = 0; c < CORES; c++) begin
        if (write_index == REG_CREDITS + SET_BITS'(c))
          credit_limit[c*(ENTRY_BITS+1) +: ENTRY_BITS+1] <= write_data[ENTRY_BITS:0];
      end
    end
  end

endmodule
