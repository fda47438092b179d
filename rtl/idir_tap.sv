module idir_tap
  import idir_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_start_level,
  input  logic        bist_done,
  input  logic [39:0] bist_fail
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_START = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        trst_n_synced;
  logic        tap_reset;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [40:0] data_shift;
  logic        shift_enable;
  logic        shift_clk;

  // trst_n clears the synchronizer at once and the controller resets on the next rising edge of tck,
  // so the BIST start level is known before the clk side leaves its own reset. Five tck cycles with tms
  // high reach Test-Logic-Reset as well, which has the same effect.
  idir_reset_sync u_trst_sync (
    .clk     (tck),
    .reset_n (trst_n),
    .q       (trst_n_synced)
  );

  assign tap_reset = ~trst_n_synced | state == TEST_LOGIC_RESET;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!trst_n_synced)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // shift registers, clocked only in their capture and shift states
  assign shift_enable = state == CAPTURE_IR || state == SHIFT_IR || state == CAPTURE_DR || state == SHIFT_DR;

  idir_clock_gate u_shift_gate (
    .clk         (tck),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // instruction register
  always_ff @(posedge shift_clk) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // updates land on the rising edge that leaves Update-IR or Update-DR, half a cycle after the
  // standard's falling edge, which is safe because nothing samples them in between
  always_ff @(posedge tck) begin
    if (tap_reset)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // data registers share one shift path, with tdi entering at the selected register's top bit
  always_ff @(posedge shift_clk) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:      data_shift <= {9'd0, IDCODE};
        INSTRUCTION_BIST_START:  data_shift <= {40'd0, bist_start_level};
        INSTRUCTION_BIST_STATUS: data_shift <= {bist_done, bist_fail};
        default:                 data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:      data_shift <= {9'd0, tdi, data_shift[31:1]};
        INSTRUCTION_BIST_STATUS: data_shift <= {tdi, data_shift[40:1]};
        default:                 data_shift <= {40'd0, tdi};
      endcase
    end
  end

  // bist start level
  always_ff @(posedge tck) begin
    if (tap_reset)
      bist_start_level <= 1'b0;
    else if (state == UPDATE_DR && instruction == INSTRUCTION_BIST_START)
      bist_start_level <= data_shift[0];
  end

  // tdo moves on the falling edge, from the one negative-edge flop (kept out of scan with the rest of the tap)
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
