module idir_request_queue
  import idir_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // low in reset and until the sweep ends
  input  logic                         accept_enable,

  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [1:0]                   req_op,
  input  logic [CORE_BITS-1:0]         req_core,
  input  logic [1:0]                   req_struct,
  input  logic [ADDR_BITS-1:0]         req_addr,
  input  logic [REQ_ID_BITS-1:0]       req_id,

  // head and issue
  input  logic                         issue_enable,
  output logic                         issue,
  output logic [1:0]                   head_op,
  output logic [CORE_BITS-1:0]         head_core,
  output logic [1:0]                   head_struct,
  output logic [ADDR_BITS-1:0]         head_addr,
  output logic [REQ_ID_BITS-1:0]       head_id,
  input  logic                         pop,

  output logic                         empty
);

  function automatic int index_bits(int count);
    int bits = 1;
    while ((1 << bits) < count)
      bits++;
    return bits;
  endfunction

  // the head register is the first entry, the array holds the rest
  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = index_bits(SLOTS);
  localparam int COUNT_BITS = index_bits(DEPTH + 1);
  localparam int REQUEST_BITS = 2 + CORE_BITS + 2 + ADDR_BITS + REQ_ID_BITS;

  logic [REQUEST_BITS-1:0]    request;
  logic [REQUEST_BITS-1:0]    slot_entry [SLOTS];
  logic [SLOTS-1:0]           slot_clk;
  logic [REQUEST_BITS-1:0]    head;
  logic                       head_clk;
  logic                       phase;

  // Requests taken and requests popped are counted apart, and the write position is
  // one-hot. req_valid then reaches only clock gate enables and the head valid bit,
  // through a gate or two. Synthesis does not know that it arrives late, and folds it
  // into any adder or compare that it meets.
  logic [COUNT_BITS-1:0]      push_count;
  logic [COUNT_BITS-1:0]      pop_count;
  logic [SLOTS-1:0]           write_slot;
  logic [POINTER_BITS-1:0]    read_pointer;

  logic                       head_valid;
  logic [COUNT_BITS-1:0]      count;
  logic                       array_empty;
  logic                       push;
  logic                       control_change;
  logic                       push_clk;
  logic                       valid_clk;
  logic                       control_clk;
  logic                       read_clk;

  assign request = {req_op, req_core, req_struct, req_addr, req_id};
  assign {head_op, head_core, head_struct, head_addr, head_id} = head;

  // requests held, the head first
  assign count = push_count - pop_count;
  assign array_empty = count <= COUNT_BITS'(1);
  assign push = req_valid && req_ready;

  // lookups issue on one phase only, so tag and presence reads never meet a write
  assign issue = phase && head_valid && issue_enable;

  // The phase runs on the free clock. It holds the issue parity counted from reset,
  // and stopping it in idle would move the next request's lookup by one cycle.
  always_ff @(posedge clk) begin
    if (!reset_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // requests taken and write position
  // a request behind a valid head always goes through the array, so the write side never waits on pop
  idir_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (!reset_n) begin
      push_count <= '0;
      write_slot <= SLOTS'(1);
    end else begin
      push_count <= push_count + 1'b1;
      if (head_valid)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  // pops and ready
  // A request taken changes req_ready only when it fills the queue, and ready then
  // falls, so its next value needs no req_valid. Without a request or pop, req_ready
  // moves only when accept_enable changes or the queue leaves full.
  assign control_change = !reset_n || (accept_enable ? req_ready != (count < COUNT_BITS'(DEPTH)) : req_ready);

  idir_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (push || pop || control_change),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n)
      pop_count <= '0;
    else if (pop)
      pop_count <= pop_count + 1'b1;
    req_ready <= accept_enable && reset_n
                 && (pop || count < COUNT_BITS'(DEPTH - 1) || count == COUNT_BITS'(DEPTH - 1) && !req_ready);
  end

  // read pointer
  // a pop with the array empty takes the offered request straight from the port and steps both pointers
  idir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop && (!array_empty || push) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n)
      read_pointer <= '0;
    else
      read_pointer <= read_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
  end

  // array entries
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    idir_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && head_valid && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [REQUEST_BITS-1:0] stored;

    always_ff @(posedge slot_clk[i]) begin
      stored <= request;
    end

    assign slot_entry[i] = stored;
  end

  // head valid bit, which changes on a pop or a request into an empty queue
  idir_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (pop || push && !head_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    head_valid <= reset_n && (!array_empty || push);
  end

  // head register, loaded on pop or by a request into an empty queue
  // pop comes late from the compare, so it drives only the gate enable and no data mux
  idir_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || push && !head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= array_empty ? request : slot_entry[read_pointer];
  end

  assign empty = !head_valid;

endmodule
