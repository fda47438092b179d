module idir_probe_queue
  import idir_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  directory_ready,
  input  logic [ENTRY_BITS:0]   credit_limit,

  // from the bank arbiter
  input  logic                  write,
  input  logic [PROBE_BITS-1:0] write_data,

  // core port
  output logic                  probe_valid,
  output logic [PROBE_BITS-1:0] probe_data,
  input  logic                  credit,

  output logic                  empty,

  // memory test
  input  logic                  bist_active,
  input  logic                  bist_read_enable,
  input  logic [ENTRY_BITS-1:0] bist_read_address,
  input  logic                  bist_write_enable,
  input  logic [ENTRY_BITS-1:0] bist_write_address,
  input  logic [PROBE_BITS-1:0] bist_write_data,
  output logic [PROBE_BITS-1:0] bist_read_data
);

  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] tail;
  logic                  queue_empty;
  logic                  read_pending;
  logic [ENTRY_BITS:0]   outstanding;
  logic                  credit_return;

  logic                  last_queued;
  logic [ENTRY_BITS:0]   outstanding_returned;
  logic                  can_send;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic                  send;
  logic                  port_load;
  logic                  port_clk;
  logic                  control_enable;
  logic                  control_clk;

  logic                  macro_read_enable;
  logic [ENTRY_BITS-1:0] macro_read_address;
  logic                  macro_write_enable;
  logic [ENTRY_BITS-1:0] macro_write_address;
  logic [PROBE_BITS-1:0] macro_write_data;
  logic [PROBE_BITS-1:0] read_data;

  assign can_send = outstanding < credit_limit;

  // a probe goes straight to the port register when nothing is queued or being read ahead of it
  assign bypass = write && queue_empty && !read_pending && can_send;
  assign push = write && !bypass;
  assign pop = !queue_empty && can_send;
  assign send = bypass || pop;
  assign port_load = bypass || read_pending;
  assign empty = queue_empty && !read_pending;

  // control clock
  // The last term clears a count left over from before the directory ready fell.
  assign control_enable = reset || write || pop || read_pending || probe_valid || credit || credit_return || (!directory_ready && outstanding != '0);

  idir_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // queue pointers
  // The queue never holds more than the 32 entries of the ownership table, so head equal to tail
  // with queue_empty low means full and no overflow check is needed.
  assign last_queued = head + ENTRY_BITS'(1) == tail;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      queue_empty <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      if (pop)
        head <= head + ENTRY_BITS'(1);
      if (push)
        tail <= tail + ENTRY_BITS'(1);
      queue_empty <= !push && (queue_empty || (pop && last_queued));
      read_pending <= pop;
    end
  end

  // credits
  // a probe counts as outstanding from the cycle it is committed, which includes the macro read in flight
  assign outstanding_returned = outstanding - (ENTRY_BITS+1)'(credit_return);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      outstanding <= '0;
    end else begin
      credit_return <= credit && directory_ready;
      if (!directory_ready)
        outstanding <= '0;
      else if (send)
        outstanding <= outstanding_returned + (ENTRY_BITS+1)'(1);
      else
        outstanding <= outstanding_returned;
    end
  end

  // macro, owned by bist while it runs
  assign macro_read_enable = bist_active ? bist_read_enable : pop;
  assign macro_read_address = bist_active ? bist_read_address : head;
  assign macro_write_enable = bist_active ? bist_write_enable : push;
  assign macro_write_address = bist_active ? bist_write_address : tail;
  assign macro_write_data = bist_active ? bist_write_data : write_data;

  idir_regfile_32x46 u_regfile (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data)
  );

  assign bist_read_data = read_data;

  // port register
  always_ff @(posedge control_clk) begin
    if (reset)
      probe_valid <= 1'b0;
    else
      probe_valid <= port_load;
  end

  idir_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    probe_data <= read_pending ? read_data : write_data;
  end

endmodule
