module idir_bist_control (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              tck,
  input  logic              trst_n,
  input  logic              bist_start_level,
  output logic              bist_done_tck,
  output logic [39:0]       bist_fail_tck,
  output logic              close_ports,
  input  logic              quiet,
  output logic              bank_bist_start,
  input  logic [3:0]        bank_bist_done,
  input  logic [31:0]       bank_bist_fail,
  output logic              busy,
  output logic              queue_bist_active,
  output logic              queue_bist_read_enable,
  output logic [4:0]        queue_bist_read_address,
  output logic              queue_bist_write_enable,
  output logic [4:0]        queue_bist_write_address,
  output logic [45:0]       queue_bist_write_data,
  input  logic [8*46-1:0]   queue_bist_read_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLOSE,
    STATE_QUIET,
    STATE_RUN
  } state_t;

  state_t      state;
  logic        start_synced;
  logic        start_seen;
  logic        start_edge;
  logic        launch;
  logic        finish;
  logic        done;
  logic [39:0] fail;
  logic        queue_enable;
  logic        queue_write;
  logic [4:0]  queue_address;
  logic        queue_value;
  logic        queue_done;
  logic [7:0]  queue_fail;
  logic        trst_n_synced;
  logic        sequence_clk;
  logic        fail_tck_clk;

  // start level from tck
  idir_sync u_start_sync (
    .clk (clk),
    .d   (bist_start_level),
    .q   (start_synced)
  );

  // sequence clock
  // The queue march is settled once it reports done, which is before the sequence returns to idle.
  idir_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (reset || state != STATE_IDLE || start_synced != start_seen),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // start_seen resets to 1 so that a level held high in the tap across reset is not taken as a new start
  always_ff @(posedge sequence_clk) begin
    if (reset)
      start_seen <= 1'b1;
    else
      start_seen <= start_synced;
  end

  assign start_edge = start_synced & ~start_seen;

  // the queue march lasts far longer than a partition takes to drop bist_done after bank_bist_start,
  // so a done left over from the previous run is never taken for this one
  assign launch = state == STATE_QUIET && quiet;
  assign finish = state == STATE_RUN && queue_done && &bank_bist_done;

  // sequence
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      close_ports <= 1'b0;
      busy <= 1'b0;
      bank_bist_start <= 1'b0;
      done <= 1'b0;
    end else begin
      bank_bist_start <= launch;
      case (state)
        STATE_IDLE: begin
          if (start_edge) begin
            state <= STATE_CLOSE;
            close_ports <= 1'b1;
            done <= 1'b0;
          end
        end
        // quiet is first looked at one cycle after the ports close, so a request taken in the
        // closing cycle is seen even if the top registers quiet
        STATE_CLOSE: begin
          state <= STATE_QUIET;
        end
        // busy stays low until quiet, because it drops core_dir_ready and the acks that quiet waits for would stop
        STATE_QUIET: begin
          if (quiet) begin
            state <= STATE_RUN;
            busy <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (finish) begin
            state <= STATE_IDLE;
            close_ports <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // fail bits, loaded only at the end of a run
  // They have no reset, because tck can still be copying them for two edges after rst_n clears done.
  always_ff @(posedge sequence_clk) begin
    if (finish)
      fail <= {queue_fail, bank_bist_fail};
  end

  // probe queue march
  idir_march #(
    .MACROS       (8),
    .WIDTH        (46),
    .ADDRESS_BITS (5),
    .SWEEP        (1'b0)
  ) u_march (
    .clk          (sequence_clk),
    .reset        (reset),
    .start        (launch),
    .sweep        (1'b0),
    .enable       (queue_enable),
    .write        (queue_write),
    .address      (queue_address),
    .value        (queue_value),
    .read_data    (queue_bist_read_data),
    .done         (queue_done),
    .fail         (queue_fail)
  );

  assign queue_bist_active = queue_enable;
  assign queue_bist_read_enable = queue_enable & ~queue_write;
  assign queue_bist_read_address = queue_address;
  assign queue_bist_write_enable = queue_enable & queue_write;
  assign queue_bist_write_address = queue_address;
  assign queue_bist_write_data = {46{queue_value}};

  // done and fail back to tck
  idir_sync u_done_sync (
    .clk (tck),
    .d   (done),
    .q   (bist_done_tck)
  );

  idir_reset_sync u_trst_sync (
    .clk     (tck),
    .reset_n (trst_n),
    .q       (trst_n_synced)
  );

  // fail is only copied while the synchronized done is high, and the clk side holds it from before done rises
  idir_clock_gate u_fail_gate (
    .clk         (tck),
    .enable      (!trst_n_synced || bist_done_tck),
    .test_enable (scan_en),
    .gated_clk   (fail_tck_clk)
  );

  always_ff @(posedge fail_tck_clk) begin
    if (!trst_n_synced)
      bist_fail_tck <= '0;
    else if (bist_done_tck)
      bist_fail_tck <= fail;
  end

endmodule
